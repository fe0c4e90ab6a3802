R4: both levels rebuilt on the frozen RTL with a calibrated wire estimate
=========================================================================

Both levels were built again from synthesis on the frozen RTL (commit
525d575, the merger table's decision registered a cycle ahead of its write),
with the flow changes of commits 6bfef78 to 3871fb5. Timing is at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold); figures that rest on the SRAMs'
timing are estimates, because the macros have typical-only views.

The wire estimate
-----------------

Runs S1 and S2 found the flow's estimate 0.8 ns (partition) and 1.45 ns (top)
optimistic against extraction, so the repairs before routing aimed low. The
estimate was compared net by net with the extraction of the routed partition
of run R2 (23,383 nets, total wire capacitance at the slow corner), from the
placement estimate and from a fresh global route of the same database:

=========================  ============  =============  ==============
extracted net              nets          placement est. global route
=========================  ============  =============  ==============
under 2 fF                 9,034         x 1.36         x 0.59
2 to 5 fF                  5,202         x 1.44         x 0.94
5 to 20 fF                 4,776         x 1.49         x 1.25
20 to 50 fF                2,496         x 1.55         x 1.42
over 50 fF                 1,875         x 1.64         x 1.49
=========================  ============  =============  ==============

(extraction over estimate). Each layer's estimate took a minimum-width wire
with a neighbour one free track away; with the neighbour on the next track
(flow/lib/rc.tcl), the global-route estimate of the nets over 50 fF came to
1.001 of extraction and of those from 20 to 50 fF to 0.95, while short nets
read above extraction (the router's granularity). The long nets set the
slews and the loads, so the next track is the flow's estimate now. The
partition's clock latency in the placement estimate went from 1.94 to
2.90 ns (extraction in run S3: 2.98 ns).

Partition
---------

With the calibrated estimate, placement repair resized 626 cells and added
259 buffers, and utilization after placement is 47.0% (45.6% before). The
long-wire rule of global routing's repair (300 um) then split 793 nets with
963 buffers and brought utilization to 53.8%, outside the 50% +/- 3 of the
project's check; with a limit of 600 um it split 97 nets with 108 buffers::

    route_global: worst setup slack 0.199 ns, TNS 0.000 ns at the slow corner
    route_global: worst hold slack 0.071 ns, TNS 0.000 ns at the fast corner
    route_global: rows 411870 um2, macros 0 um2, cells 212511 um2, utilization 51.6%

The tree now delays the port registers that it clocks more than 0.1 ns before
the clock's mean (flow/lib/port_align.tcl; sign-off had two window
registers 0.42 ns early against 0.3)::

    clock: 1445 port registers, mean 2.896 ns at slow, worst 0.124 ns from it; 7 delayed, 162 later than 0.100 ns

Global routing's repair then added 53 hold buffers and mended one setup
endpoint (``u_run_queue.count[4]``, -0.598 ns after the route's estimate) and
left 5 nets over the antenna rules. Detailed routing took 55 minutes on 7
threads and ended with no violation, and 68 nets over the antenna rules.

An earlier build of the same partition ran three rounds of diodes and
detailed routing after that. Each round's diodes moved enough cells in the
rows that the router restarted from 5,000 to 10,000 markers: the first round
(68 nets) took 110 minutes, mostly on one thread, and the third had not ended
after a further hour when the build was stopped. The partition is now routed
without those rounds (flow/hcm_partition/backend.tcl), and its 68 antenna
nets stand as a listed miss. The routed partition needed no ECO round::

    route: 68 nets break the antenna rules
    route: 0 detailed-routing violations
    eco: routed layout, worst setup 0.449 ns at slow, worst hold 0.087 ns at fast
    eco: nothing to repair
    final: clock clk at slow, 3556 registers, latency min 2.684 max 3.106 mean 2.997 ns, skew 0.422 ns
    final: 205 hold cells, 2052 um2, 1.00% of 205630 um2 of cells (limit 8.0%)

The routed partition's views give its clock 2.368 to 2.790 ns from the pin
at slow and 0.844 to 1.013 ns at fast, against 2.246 to 2.728 and 0.803 to
0.987 ns in the views of the globally routed partition that the top's tree
was balanced to.

Top
---

Synthesis gives 27,311 cells (204,606 um2) on the frozen RTL; the register
stage of the merger added 2,140 cells. Two causes held the top's tree stage
back and were fixed:

- The flow leaves scan_en free and timed it against clk only, so for the 63
  pclk flops it was a crossing whose launch counted clk's whole tree latency:
  -3.05 ns after the tree, a path that exists in neither sign-off mode. The
  flow's constraints now time it against pclk for those flops.
- The SRAMs' read data reaches the registers half a cycle after the clock
  (bitmap read data to ``u_scatter.u_charge.capture_repeated`` and to the scan
  unit's words: -0.107 ns after the tree, -0.147 ns at global route), while
  their address and select come from registers a whole cycle ahead with at
  least 2.0 ns to spare. Balancing had given each read port's clock a delay
  cell of up to 1.06 ns to bring it to the registers' mean; the read ports
  now get none (``balance_skip_pins``) and sit at the level of the leaf
  buffers beside them. Worst setup after the tree went to +0.103 ns.

::

    cts: at slow, skew across both levels 0.496 ns (limit 0.70), insertion delay 4.741 ns (limit 6.00)
    route_global: worst setup slack 0.058 ns, TNS 0.000 ns at the slow corner
    route_global: worst hold slack 0.081 ns, TNS 0.000 ns at the fast corner
    route_global: at slow, skew across both levels 0.670 ns (limit 0.70), insertion delay 5.199 ns (limit 6.00)

Detailed routing took 73 minutes on 7 threads, with three antenna rounds::

    route: 0 violations after detailed routing
    route: 155 nets break the antenna rules after detailed routing
    route: round 1, 0 violations and 49 antenna nets after the diodes
    route: round 2, 0 violations and 12 antenna nets after the diodes
    route: round 3, 0 violations and 2 antenna nets after the diodes

The top's tree and routing read the globally routed partition's views
(``build/hcm_partition/early``, with antenna gate areas on its inputs); its
ECO and final stage now read the routed partition's (commit 102173a). The
ECO's first attempts stopped OpenROAD in repair_timing's buffer removal
(signal 11 in ``stitchTrees``) and in the antenna repair's second iteration
on detailed routes (signal 11 in ``makeNetWiresFromGuides``); the ECO now
repairs without removing buffers and repairs antennas one iteration a round.
Extraction at the ECO was within 0.12 ns of the global-route estimate (-1.45
ns apart in run R3)::

    eco: routed layout, worst setup -0.061 ns at slow, worst hold 0.030 ns at fast
    eco: 380 pins over their slew limit and 0 over their capacitance limit at slow
    eco: round 1, 7 cells added or resized
    eco: after round 1, worst setup 0.095 ns at slow, worst hold 0.030 ns at fast
    eco: 0 detailed-routing violations, 0 nets break the antenna rules
    final: taps at slow u_partition_0 2.098, u_partition_1 2.101, u_partition_2 2.096, u_partition_3 2.091, mean 2.096 ns, spread 0.010 ns (limit 0.15)
    final: at slow, skew across both levels 0.676 ns (limit 0.70), insertion delay 4.989 ns (limit 6.00)
    final: at fast, skew across both levels 0.206 ns (limit 0.70), insertion delay 1.777 ns (limit 6.00)
    final: 68 hold cells, 671 um2, 0.20% of 341352 um2 of cells (limit 8.0%)

Repairs after routing that were tried and dropped
-------------------------------------------------

Both levels leave slew pins over their limits (see the sign-off below). Three
repairs on the routed layouts were tried in this run and none is in the flow:

- Partition: an ECO round that gave scan_out[2] a buffer and ran
  repair_design on the 123 slew pins (30 cells added or resized) sent
  detailed routing back to 37,000 markers; after five iterations of 13
  minutes it still had 17,000 and was stopped. Global routing's own repair
  run once more after the timing repairs left 151 pins on the estimate, since
  the antenna diodes come after it, and repair_design after the diodes stops
  on EST-0104 (inconsistent parasitics state).
- Top: repair_design on the extracted top, with scan_mode freed from case
  analysis, brought its 380 slew pins to 95 in a trial session (66 of them on
  tie nets to the outer partitions' link inputs). As the second ECO round's
  repair, and also right after the setup repair in the first round, it
  stopped on RSZ-0074 (no global route to a net that the round's detailed
  routing or repair had changed).
- Top: placing the 535 tie cells that drive partition pins from more than
  20 um again beside the partition's outline at their pins left all of them
  more than 20 um away after legalization.

Sign-off (run S4)
-----------------

``signoff run`` in full, with ``--record``, on the partition (commit
102173a, 4 cores; again at 0d88fac, on the same layout, after its pending
rows were brought up to date) and on the top (commit 0d88fac, 8 cores). The
partition::

    FAIL  antenna      0 of 1 items passed, 236 s
            fail nets: 68 nets break an antenna rule: net2737 on met3 at u_run_encoder.more$_DFFE_PN0P_/D (ratio 822.83, at most 400.00), ...
    OPEN  electrical   8 of 13 items passed, 438 s
            fail slew/func/ss_100C_1v60: 123 pins over; worst low_out[2]$_DFF_P_/D 2.161 ns (at most 1.5), ...
            fail capacitance/func/ss_100C_1v60: 9 pins over; worst place3276/X 282.6 fF (at most 198.7), ...
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[2]
    figures: ... setup_slack_ns=0.45195 hold_slack_ns=0.088323 ...
    SIGNOFF OPEN hcm_partition (not signed off): 25 passed; open: antenna, electrical; ...

The top::

    OPEN  electrical   12 of 19 items passed, 178 s
            fail slew/func/ss_100C_1v60: 371 pins over; worst u_partition_0/scan_mode 4.344 ns (at most 0.75), ...
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[5], scan_out[6]
    OPEN  clocks       14 of 16 items passed, 290 s
            fail slew/func/tt_025C_1v80: 169.06 ps (at most 150), u_scan.slice_word[6].u_word[24]$_DFF_P_/CLK; 28 of 4758 pins over
    FAIL  macros       14 of 15 items passed, 346 s
            fail lef/hcm_partition: 7 differences from the LEF that the layout was made with: the obstructions on nwell, ...
    figures: ... setup_slack_ns=0.095605 hold_slack_ns=0.029643 ... power_mw=75.74 ...
    SIGNOFF FAIL hcm (not signed off): 19 passed; failed: macros, grid, routing, antenna, ir, drc, lvs, slack; open: clocks, electrical, levels; ...

Of the top's failed checks, slack, DRC, LVS, antenna, grid, routing and IR
failed only because their pending rows (from runs S1 and S2) had nothing left
to fail under them: the H-tree buffer's split supply and short, the merger's
setup miss of 1.374 ns and the 50 antenna nets are gone. Those rows are
removed. The one new failure is ``macros``: the top was placed and routed
with the globally routed partition's abstract, whose obstructions begin at
x = 4.6 um, while the routed partition's begin at 4.3 um, since one of its
met1 routes leaves the core at x = 4.37 um; the top's DRC on the merged GDS
passes. It is listed in signoff/pending, as are the
partition's antenna nets and the slew pins of both levels. The top's run
again at commit b000854, with the rows brought up to date, gave::

    SIGNOFF OPEN hcm (not signed off): 26 passed; open: macros, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

The project's own checks (``make -k own-checks``, on the flow's extraction of
both levels' final netlists) all passed, and each failed on its bad input::

    flat-timing: func slow setup: WNS +0.095 ns, TNS 0.000 ns
    flat-timing: func fast hold: WNS +0.030 ns, TNS 0.000 ns
    flat-timing: shift slow setup: WNS +18.041 ns, TNS 0.000 ns
    flat-timing: shift fast hold: WNS +0.030 ns, TNS 0.000 ns
    clock-levels: taps at slow: from 2.092 to 2.102 ns, mean 2.098 ns, spread 0.010 ns (limit 0.15)
    clock-levels: insertion delay at slow: 5.239 ns late, 4.989 ns midway (limit 6.0)
    clock-levels: both levels at slow: latency 4.313 to 4.989 ns, skew 0.676 ns (limit 0.70)
    clock-levels: both levels at fast: latency 1.571 to 1.799 ns, skew 0.228 ns (limit 0.70)
    clock-slew: passed in every session
    hold-share: hcm_partition (build/hcm_partition/6_final.odb): 205 hold cells, 2052 um2 of 205630 um2 of cells, 1.00% (limit 8.0%)
    hold-share: hcm (build/hcm/6_final.odb): 68 hold cells, 671 um2 of 341352 um2 of cells, 0.20% (limit 8.0%)
    utilization: hcm_partition (build/hcm_partition/6_final.odb): 212511 um2 of cells and taps (taps 6882 um2) over a core of 411870 um2, 51.6%, target 50% +/- 3 (48417 fill and decap cells left out)
    utilization: channel u_partition_0 to u_partition_1: channel 40.00 um (limit 40), facing over 703.80 um

clock-slew passes only because the SDC of each mode sets no clock-path
transition limit, as the script says; the sign-off's own clock-pin slew at
typical is the open item above. The worst paths are in
``hcm_worst_setup.txt``, ``hcm_worst_hold.txt``,
``hcm_partition_worst_setup.txt`` and ``hcm_partition_worst_hold.txt``;
the top's worst setup path runs from the bitmap SRAM's read data, so its
slack is an estimate.

What comes next
---------------

- Write the partition abstract's obstructions over its whole outline, so that
  the globally routed and the routed abstracts agree, and build the top on
  the routed partition's views once the partition routes in an hour.
- Repair slew before the antenna diodes at the partition, with the diodes'
  wires in view, and find why the partition's detailed routing restarts from
  tens of thousands of markers after any change.
- At the top: buffer scan_mode as a tree before routing (repair_design leaves
  it alone under case analysis), place the outer partitions' tie cells at
  their pins, give scan_out[0], [5] and [6] their own buffers, and bring the
  clock-pin slew at typical under 150 ps.
