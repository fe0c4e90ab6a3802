S1: the first full sign-off of both levels
==========================================

``signoff run`` ran in full, in both modes and at the three corners with
extracted parasitics, first on ``hcm_partition`` and then on ``hcm``, on the
layouts of runs R2 and R3 (commit 5a42b07), with ``--record`` into
runs/signoff.csv. Neither level is signed off. Every miss is listed in
signoff/pending with its figure. Figures that rest on the SRAMs are estimates,
since the macros have typical-only views.

Partition
---------

The tool's verdict::

    PASS  slack        42 of 42 items passed, 357 s
    FAIL  electrical   9 of 13 items passed, 357 s
    FAIL  gatesim      0 of 20 items passed, 451 s
    FAIL  mutants      1 of 2 items passed, 511 s
    FAIL  clocks       9 of 10 items passed, 522 s
    SIGNOFF FAIL hcm_partition (not signed off): 23 passed; failed: mutants, gatesim, clocks, electrical
    figures: ... setup_slack_ns=0.064564 hold_slack_ns=0.033205 ... power_mw=2.8877

Timing passes in both modes at every corner, as do LVS, DRC, antennas, the
grid, IR drop, power and routing. The misses:

- gatesim: every bench run fails from random starts on the synthesized
  partition, while all of them pass from zeros; the partition depends on its
  power-up state. The top's own run, in which the partition is simulated as
  RTL from the same random starts, passes all 20, so the fault lies in what
  the partition's netlist keeps without reset. The diagnosis is the next RTL
  change.
- mutants: 25 of 30 caught, one short of the bar. The survivors are single
  bits of the row group's and the run encoder's masks, a held flag of the row
  group, and a clock gate's test enable.
- clocks: two port registers of the window are clocked 0.42 ns before the
  mean, against 0.3 ns. The tree reached 0.641 ns of skew at slow once
  extracted, against 0.395 ns in the estimate.
- electrical: 158 pins over their slew limit at slow. The repair before
  routing saw the flow's estimate. An ECO round with ``repair_design`` resized
  56 cells and added one buffer for them, but its detailed routing opened
  about 10,000 markers in the rerouted neighbourhood and was stopped before
  its result could be timed. The ECO script does not carry that round.

Top
---

The tool's verdict::

    FAIL  slack        40 of 45 items passed, 291 s
    FAIL  electrical   6 of 19 items passed, 290 s
    FAIL  clocks       14 of 16 items passed, 408 s
    PASS  gatesim      20 of 20 items passed, 374 s
    PASS  mutants      2 of 2 items passed, 695 s
    FAIL  lvs          11 of 12 items passed, 754 s
    FAIL  drc          3 of 10 items passed, 1115 s
    SIGNOFF FAIL hcm (not signed off): 17 passed; failed: equiv, rtl, structure, crossings, grid, antenna, ir, drc, lvs, slack, clocks, electrical, levels
    figures: ... setup_slack_ns=-1.3738 hold_slack_ns=-0.042148 ... power_mw=74.606

Diagnosis, item by item:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - check
     - cause
     - fix
   * - slack
     - The merger's table search (11.5 ns from the head pointer to the
       entries' clock-gate enables) misses setup by up to 1.37 ns at slow.
       Six hold misses of up to 42 ps at fast, inside the merger, on scan
       inputs.
     - RTL: a register stage ahead of the table's search. Hold: an ECO
       round, once the ECO repairs the top.
   * - electrical
     - One tie-low net spans the die (SRAM write enables at 57.8 ns of
       slew); the SRAMs' read data pins drive long wires (34.6 fF for
       27.6 fF).
     - Split tie nets per load at placement, and buffer the read data next
       to each macro.
   * - clocks
     - 174 ps of clock slew at typical on 18 merger registers.
     - The top's tree step gets the partition's rule for far-out sinks.
   * - antenna
     - 50 nets after the single antenna round of the top's routing.
     - More rounds, as in the partition's routing stage.
   * - drc, lvs
     - The H-tree buffer ``htree_branch_1`` was placed off the rows, in the
       channel between partitions 2 and 3, so its wells and supplies are
       broken.
     - The H-tree script must pick a row that exists.
   * - grid, ir
     - The H-tree's seven buffers were marked dont_touch before
       ``global_connect``, which then left their supply pins open (and IR
       could not count their current).
     - The final stage now connects them (see S2 below).
   * - structure
     - 25 inputs read by nothing: write data bits 31 to 9, and the hit
       charge's two low bits.
     - Listed under [[allow]] with their reasons.
   * - crossings
     - The bridge's holding registers go by their output nets
       (``register_addr`` and so on) in the final netlist, so the qualified
       crossing named by instance matched nothing.
     - The entry names the nets.
   * - equiv, rtl
     - The partitions' scan inputs are driven by the lockup latches in the
       layout and tied low in the RTL. ``rtl`` also finds 220 registers of
       ``u_ring.queue`` whose next state differs, with ``u_ring.close_from[31]``
       unmatched.
     - The scan inputs are held at 0 for the comparison, as the flow leaves
       them in functional mode. The ring's registers are open.
   * - levels
     - The partition's run failed.
     - Follows the partition.

Own checks
----------

``make own-checks`` ran the flat timing of both levels from their final
netlists and extraction. It agrees with the sign-off: setup -1.370 ns at slow
(the same merger paths) and hold -0.041 ns at fast, with every path between
the levels positive::

    flat-timing: window bus, top to partition: worst hold slack +0.044 ns, 0 endpoints below zero
    flat-timing: links, partition to partition: worst setup slack +3.291 ns, 0 endpoints below zero
    flat-timing: scan, between the levels: worst setup slack +1.505 ns, 0 endpoints below zero

S2: the top again, after the first fixes
----------------------------------------

The top's final stage was run again with the H-tree's buffers tied to the
supplies, and the sign-off again in full with the allowances and the crossing
names above, at commit 476aa42 (the partition unchanged)::

    PASS  structure    7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  crossings    7 of 7 items passed, 136 s
    FAIL  grid         5 of 7 items passed, 207 s
    FAIL  routing      5 of 6 items passed, 302 s
    ERROR ir           0 of 2 items passed, 389 s
    PASS  mutants      2 of 2 items passed, 626 s
    OPEN  lvs          10 of 12 items passed, 711 s
    OPEN  drc          3 of 10 items passed, 1129 s
    SIGNOFF FAIL hcm (not signed off): 19 passed; failed: rtl, grid, routing, ir; open: antenna, drc, lvs, slack, clocks, electrical, levels

Structure, equivalence, crossings and the RTL comparison now pass; ``rtl``
failed only because its pending row had nothing left under it, and the row
is gone. With the H-tree's buffers on their supply nets, one of them shows
what the first run hid: ``htree_branch_1`` was placed mirrored (FS) in an
unmirrored row at y = 1958.40 um, so its VGND pin lies on the VPWR rail. That
is the short, the cut-off supply pins, the split supply nets that stop the IR
analysis, and the well rules. The H-tree script set the buffer's origin
through ``place_inst -origin``, which put the mirrored cell's box a row
higher than the row it was meant for. It now sets the location and the
row's own orientation directly and stops if a buffer is not on its row. The
change takes effect with the next clock tree of the top, which was not run
in this session.

The project's own checks ran on the same layouts (``make -k own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift
     - setup -1.370 ns at slow (the merger, as above); hold -0.041 ns at
       fast in both modes; every path between the levels positive (window
       bus hold +0.044 ns at fast)
   * - tap arrivals
     - 1.993 to 2.007 ns at slow, spread 0.013 ns (limit 0.15)
   * - skew across both levels
     - 0.661 ns at slow (limit 0.7), 0.216 ns at fast
   * - insertion delay
     - 5.249 ns at slow to the latest register (limit 6.0)
   * - clock-pin slew
     - reported at every corner and mode; the SDC sets no clock-path limit,
       so nothing is judged there (the sign-off's own clock slew check is
       the one that fails, above)
   * - hold buffers
     - partition 0.70%, top 0.18% (limit 8%)
   * - partition utilization, channels
     - 51.2% (50% +/- 3); channels 40.0 um

Each of these checks failed on its bad case in the same run.

S3: the partition again, after the power-up and testbench changes
-----------------------------------------------------------------

With the merger table clocked directly and the assertions held until both
resets are high (run G1, commit 9707902) and the testbench's own partition
run (commit 2ca978b), the partition's layout unchanged, the partition's
sign-off ran again in full at commit 2ca978b. A first pass failed only because
the pending rows of gatesim and mutants had nothing left under them; with
those rows removed::

    PASS  bench        14 of 14 items passed, 296 s
    PASS  gatesim      22 of 22 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 460 s
    OPEN  clocks       9 of 10 items passed, 453 s
    OPEN  electrical   9 of 13 items passed, 279 s
    SIGNOFF OPEN hcm_partition (not signed off): 25 passed; open: clocks, electrical

Mutants: 29 of 30; the survivor is a clock gate's test enable, which only
capture mode shows, and the specification defines no outcome there. The
partition's open items are the port skew (0.42 ns against 0.3) and the slews
and loads at the slow corner that extraction shows over the estimate.
