R6: second closure round
========================

Both levels were built again at 8 threads: the partition from its floorplan
(its synthesis was unchanged), the top from its floorplan. The flow changes
are those of commits f8ada53 to the commit that adds this record. Timing is at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold); figures that rest on the SRAMs'
timing are estimates, because the macros have typical-only views. Figures
marked "estimate" are on the flow's placement or global-route parasitics.

What changed, and why
---------------------

=========================================  =========================================================
change                                     cause in run R5
=========================================  =========================================================
antenna round after detailed routing:      a fresh session's global route gave every net new
diodes by script, no global route; the     guides, and the router started over (33,936 markers)
changed nets keep their guides, widened
by a gcell, with boxes to the diode
the ECO keeps every unchanged net's        the same restart in the ECO (37,000 markers in run R4)
guides (saved before its incremental
global route, restored after), and
routes in short passes
no repair_antennas on routed databases     it stopped OpenROAD (signal 11 in setDiodeLoc) on the
                                           partition, after the route and after the ECO
the top's antenna round in a stage of      its repair_antennas after detailed routing (1,061
its own, as the partition's                diodes, 28 jumpers) sent the router back to 21,000
                                           markers
the partition abstract's pins carry the    the 0.06 um2 stub on every input, a quarter of the port
antenna areas of the cells on their nets   buffers' 0.2475 um2, drew 12,465 diodes at the top
lockup latches on a leaf of their own,     the latches' falling-edge arrival was 0.34 ns ahead of
beside the flops' leaf                     the flops on their leaf, and could not be delayed alone
slow leaves get a stronger driver, not     a second buffer level on 100 leaves put registers below
one more buffer level; leaves of at        clock gates 0.3 ns behind their gate's mean
least clkbuf_8
balancing by leaf net below the clock      a gate's mean hid its late leaves (4.935 ns against a
gates too                                  target of 4.614 ns)
=========================================  =========================================================

Partition
---------

Placement, tree and global routing repeat run R5 (routing at a fixed thread
count repeats)::

    place: rows 429872 um2, macros 0 um2, cells 194974 um2, utilization 45.4%
    place: worst setup slack 0.132 ns, TNS 0.000 ns at the slow corner
    cts: clock clk at slow, 3556 registers, latency min 2.753 max 2.976 mean 2.855 ns, skew 0.223 ns
    route_global_final: worst setup slack -0.054 ns, TNS -0.054 ns at the slow corner
    route_global_final: worst hold slack 0.042 ns, TNS 0.000 ns at the fast corner
    route_global: rows 429872 um2, macros 0 um2, cells 218877 um2, utilization 50.9%
    route: 0 detailed-routing violations
    route: 67 nets break the antenna rules after detailed routing

Detailed routing took 61 minutes (3,657 s) and again left the same 67 nets
over the antenna rules (86 gates). The antenna round after it was tried four
ways, on this layout and on a copy of it at 4 threads:

=======================================================  ============================================
round                                                    result
=======================================================  ============================================
diodes by script, nets' wires destroyed, old guides      1,393 markers, then 25 after five
and boxes to the diode                                   iterations, unchanged through the router's
                                                         stubborn iterations (stopped)
the same, guides widened by a gcell                      1,830, then 14 markers after five iterations,
                                                         all but one in one neighbourhood, on the
                                                         route of one diode's net
then the 13 nets on the markers again, guides widened    20 markers after a second pass (stopped)
then every net around the markers as well (393 nets)     5,917 markers, 2,488 after three iterations
                                                         (stopped)
then the diodes of the nets still on markers removed     391 markers, 37 after three iterations
                                                         (stopped)
diodes by script, the nets keeping their wires           0 markers, but the router joined no diode:
                                                         the 67 nets are unchanged
=======================================================  ============================================

The router keeps the wires of every net that it is not given, so a net
routed again beside a new diode in a full neighbourhood stays shorted to
them. The partition of this run was therefore finished without an antenna
round (``PARTITION_ANTENNA_ROUNDS=0``), and its 67 nets stay open.

The ECO found the hold slack at 0.014 ns (margin 0.03 ns) and five port
registers to align; its round changed 8 cells and routed the 13 nets that
they touch again with no marker, while the other 23,478 nets kept their
guides and wires::

    eco: round 1, 8 cells added or resized
    eco: round 1, 13 nets routed again, 23478 keep their guides and wires
    eco: pass 1, 0 nets on the router's markers
    eco: after round 1, worst setup 0.434 ns at slow, worst hold 0.033 ns at fast

The final stage::

    final: rows 429872 um2, macros 0 um2, cells 218957 um2, utilization 50.9%
    final: clock clk at slow, 3556 registers, latency min 2.779 max 3.283 mean 2.997 ns, skew 0.504 ns
    final: clock clk at fast, 3556 registers, latency min 1.017 max 1.164 mean 1.078 ns, skew 0.148 ns
    final: clock-pin slew at most 0.216 ns
    final: worst setup slack 0.436 ns, TNS 0.000 ns at the slow corner
    final: worst hold slack 0.033 ns, TNS 0.000 ns at the fast corner
    final: 138 hold cells, 1381 um2, 0.65% of 211801 um2 of cells (limit 8.0%)

The partition's own skew is 0.504 ns at slow after routing, against
0.223 ns on the tree's placement estimate; finding 7 is not met.

Top
---

Placement repeats run R5 (the abstract's new antenna areas change no
placement)::

    place: rows 1742276 um2, macros 3158491 um2, cells 339109 um2, utilization 19.5%
    place: worst setup slack -0.341 ns, TNS -2.898 ns at the slow corner

A first trial of the new tree and global routing was made on the globally
routed partition's views (``TOP_VIEWS=early``), while the partition routed::

    cts: at slow, skew across both levels 0.262 ns (limit 0.70), insertion delay 4.733 ns (limit 6.00)
    route: 1 nets break the antenna rules after global routing
    route_global: worst setup slack 0.159 ns, TNS 0.000 ns at the slow corner
    route_global: worst hold slack 0.054 ns, TNS 0.000 ns at the fast corner
    route_global: at slow, skew across both levels 0.361 ns (limit 0.70), insertion delay 5.234 ns (limit 6.00)

against 0.681 ns, 277 antenna nets and 0.927 ns in run R5. Global routing's
repair put 1,935 diodes and 1,068 jumpers (12,465 diodes in run R5), and
utilization was 21.9% (23.3%). That trial's detailed routing ended with no
violation and 252 antenna nets; its ``repair_antennas`` round sent the
router back to 27,930 markers, and it was stopped when the partition's
routed views were ready.

The top of this run was then built from its placement on the routed
partition's views (the default, ``TOP_VIEWS=routed``), whose clock reaches
the partition's registers 2.454 to 2.957 ns after its pin at slow::

    clock: 4 leaf nets with lockup latches, 3 of them shared with flops and split
    clock: 100 leaf drivers strengthened and 0 leaves split for clock-pin slew over 0.19 ns
    clock: 379 delay cells, leaf means from 4.601 to 4.808 ns at slow, target 4.750 ns
    cts: at slow, skew across both levels 0.504 ns (limit 0.70), insertion delay 5.002 ns (limit 6.00)
    cts: worst setup slack 0.276 ns, TNS 0.000 ns at the slow corner
    cts: worst hold slack 0.080 ns, TNS 0.000 ns at the fast corner
    route: global routing without overflow
    route: 2 nets break the antenna rules after global routing
    route_global: worst setup slack -0.025 ns, TNS -0.047 ns at the slow corner
    route_global: worst hold slack 0.047 ns, TNS 0.000 ns at the fast corner
    route_global: at slow, skew across both levels 0.682 ns (limit 0.70), insertion delay 5.567 ns (limit 6.00)

At global routing the taps read 0.166 ns apart at slow; as in run R4, they
came together once the H-tree was routed on its own guides (0.009 ns at the
final stage). Detailed routing took 34 minutes (2,046 s) and ended with no
violation and 226 nets over the antenna rules: 82 into partition pins, 11
into SRAM pins, the rest between the top's own cells.

The antenna round of the new stage (flow/lib/route_antennas.tcl) placed a
diode beside 246 of the 247 gates. Its first pass went from 7,045 markers to
116 on 18 nets, and two more passes left 140 and 154, shorts against the
bitmap SRAMs' obstructions and the supply straps along the widened guides of
nets into the SRAMs' pins. It was stopped, and the top was finished without
an antenna round (``TOP_ANTENNA_ROUNDS=0``).

The ECO repaired setup in its first round (-0.013 ns to +0.152 ns, one cell)
and hold in its second (-0.020 ns to +0.038 ns, two cells), each routing only
the nets that it changed::

    eco: round 1, 2 nets routed again, 36659 keep their guides and wires
    eco: pass 1, 0 nets on the router's markers

The final stage then read the skew across both levels at 0.706 ns at slow,
over the 0.70 ns limit, with the taps 0.009 ns apart::

    final: taps at slow u_partition_0 1.965, u_partition_1 1.969, u_partition_2 1.965, u_partition_3 1.960, mean 1.965 ns, spread 0.009 ns (limit 0.15)
    final: at slow, top registers 4697, latency min 4.641 max 5.120 mean 4.830 ns
    final: at slow, partition registers from 4.414 to 4.926 ns, mean 4.670 ns (taps plus 2.454 to 2.957 ns of the view)
    final: at slow, skew across both levels 0.706 ns (limit 0.70), insertion delay 5.120 ns (limit 6.00)

The top's latest leaves all stand behind a balancing cell: the tree was
balanced on the placement estimate, on which the taps read 2.036 ns, and
after routing the taps came in earlier while those leaves came in later. The
ECO now gives each leaf later than the partitions' earliest register plus
0.63 ns the next shorter balancing cell (commit a4bc018).

The ECO of commit a4bc018, run again from the routed database, gave 13
balancing cells a shorter one, repaired setup (one cell) in the same round
and hold in the next (two cells), and routed 27 and 4 nets again with no
marker. The final stage::

    final: worst setup slack 0.153 ns, TNS 0.000 ns at the slow corner
    final: worst hold slack 0.038 ns, TNS 0.000 ns at the fast corner
    final: taps at slow u_partition_0 1.965, u_partition_1 1.969, u_partition_2 1.965, u_partition_3 1.960, mean 1.965 ns, spread 0.009 ns (limit 0.15)
    final: at slow, top registers 4697, latency min 4.641 max 5.055 mean 4.826 ns
    final: at slow, skew across both levels 0.642 ns (limit 0.70), insertion delay 5.055 ns (limit 6.00)
    final: at fast, skew across both levels 0.235 ns (limit 0.70), insertion delay 1.845 ns (limit 6.00)
    final: 102 hold cells, 998 um2, 0.28% of 351790 um2 of cells (limit 8.0%)

The ECO's new wires left 229 nets over the antenna rules (226 before it).

An electrical round in the top's ECO (repair_design between the setup and
hold rounds, commit 604a1f5) stopped on RSZ-0074 in its second round: the
resizer found a global route to 1 of the 9 pins of ``net13541``, since the
session's global routes no longer match the guides that the first round put
back. It was reverted (commit 7b73cab), and the layout above, from the ECO of
commit a4bc018, is the one signed off.


Sign-off (run S6)
-----------------

``signoff run`` in full, with ``--record``, on the partition (at commit
90d3b28, 4 cores) and on the top (at commit 7b73cab with the pending rows of
the commit that adds this record, 8 cores; a first top run was stopped when
its antenna check found no pending row for the top's antenna nets, and one
before it when the ECO was run again). The partition::

    OPEN  antenna      0 of 1 items passed, 57 s
            fail nets: 67 nets break an antenna rule: _01639_ on met3 at _18876_/A (ratio 518.84, at most 400.00), ...
    OPEN  electrical   9 of 13 items passed, 381 s
            fail slew/func/ss_100C_1v60: 25 pins over; worst ANTENNA_1346/DIODE 1.758 ns (at most 1.5), ...
            fail capacitance/func/ss_100C_1v60: 3 pins over; worst place3808/X 231.1 fF (at most 198.7), ...
    figures: ... setup_slack_ns=0.43999 hold_slack_ns=0.022642 ...
    SIGNOFF OPEN hcm_partition (not signed off): 25 passed; open: antenna, electrical; ...

The top::

    OPEN  antenna      0 of 1 items passed, 94 s
    OPEN  electrical   15 of 19 items passed, 246 s
            fail slew/func/ss_100C_1v60: 289 pins over; worst _24628_/B 1.385 ns (at most 0.75), place17439/X 1.375 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 3 pins over; worst u_bitmap_y.u_macro/din0[20] 0.8218 ns (at most 0.75), ...
    PASS  macros       15 of 15 items passed, 388 s
    PASS  clocks       16 of 16 items passed, 391 s
    PASS  drc          3 of 3 items passed, 1135 s
    OPEN  levels       0 of 1 items passed, 0 s
    figures: ... power_mw=76.678 period_ns=12.5 setup_slack_ns=0.13928 hold_slack_ns=0.034386 ...
    SIGNOFF OPEN hcm (not signed off): 27 passed; open: antenna, electrical, levels; ...

The top's ``macros`` check passes for the first time since the partition's
abstract covers its outline and the top is built on the routed views (finding
6), and ``clocks`` passes: the worst register clock pin reads 0.133 ns at
typical (own check), against 169 ps in run S4 (finding 5). The top's worst
setup path is again the bitmap SRAM's read data into the slice register
(+0.139 ns, an estimate on the SRAMs' typical-only view); finding 12 was not
worked on.

The own checks (``make own-checks``, all passed, each also on its bad
inputs) on the final databases of both levels::

    flat-timing: func slow setup: WNS +0.153 ns, TNS 0.000 ns
    flat-timing: func fast hold: WNS +0.033 ns, TNS 0.000 ns
    flat-timing: shift slow setup: WNS +15.984 ns, TNS 0.000 ns
    flat-timing: shift fast hold: WNS +0.033 ns, TNS 0.000 ns
    clock-levels: taps at slow: from 1.961 to 1.970 ns, mean 1.966 ns, spread 0.009 ns (limit 0.15)
    clock-levels: partitions together: latency 4.497 to 5.012 ns, mean 4.722 ns, skew 0.515 ns
    clock-levels: both levels at slow: latency 4.497 to 5.055 ns, skew 0.558 ns (limit 0.70)
    clock-levels: both levels at fast: latency 1.632 to 1.845 ns, skew 0.213 ns (limit 0.70)
    clock-levels: insertion delay at slow: 5.308 ns late, 5.055 ns midway (limit 6.0)
    hold-share: hcm_partition (build/hcm_partition/6_final.odb): 138 hold cells, 1381 um2 of 211801 um2 of cells, 0.65% (limit 8.0%)
    hold-share: hcm (build/hcm/6_final.odb): 102 hold cells, 998 um2 of 351790 um2 of cells, 0.28% (limit 8.0%)
    utilization: hcm_partition (build/hcm_partition/6_final.odb): 218957 um2 of cells and taps (taps 7157 um2) over a core of 429872 um2, 50.9%, target 50% +/- 3

The flat skew (0.558 ns) is below the flow's own estimate at the final stage
(0.642 ns), which takes the partition's registers from its timing view
rather than from its extraction in place.

Findings and where they stand
-----------------------------

=====  ==================================================================
item   state after this round
=====  ==================================================================
1      done in run R5 (d68912b)
2      open: 67 nets; the antenna round after detailed routing was tried
       four ways and none converged (table above); the partition was
       finished without one
3      partly: 25 slew and 3 capacitance pins at slow, from 123 and 9; the
       ``scan_out[2]`` buffer is in (``port_buffers`` passes); what is left
       sits on long nets with global-route diodes, and no repair runs after
       routing
4      partly: ``port_buffers`` passes and the worst top slew is 1.385 ns,
       from 4.34 ns; 289 pins remain, most of them SRAM and partition pins at
       the end of long nets, and the ECO's electrical round stopped on
       RSZ-0074
5      done: ``clocks`` passes; leaves of clkbuf_8 at least, slow leaves get
       a stronger driver (flow/hcm/tree.tcl)
6      done: the top is built on the routed partition's views and ``macros``
       passes
7      partly: 0.558 ns across both levels at slow (0.676 ns in run S4,
       aim 0.55); the partition's own skew after routing is 0.504 ns against
       0.223 ns on its tree's estimate
8      done in run R5
9      done in run R5
10     done: every run at 8 threads
11     done: all four pictures are run R6's, logic cells only
12     not done: no placement guide; the path is the top's worst again
       (+0.139 ns, estimate)
13     done in run R5; dry runs on clean clones passed in 712 s at 4
       threads (commit 604a1f5) and in 907 s at 8 threads, beside
       ``make clock-note`` (commit 97794d9, whose successors change only
       records)
=====  ==================================================================

Known weaknesses found in this round
------------------------------------

- The router keeps every wire of the nets it is not given. No antenna round
  after detailed routing has converged on either level, so a diode plan that
  detailed routing can follow (placing diodes before the route from a first
  route's report, or keeping their sites free at placement) is still to be
  made.
- The ECO's guide restore leaves the session's global routes out of step with
  the guides, and a second repair in the same session that reads them
  (repair_design) stopped on RSZ-0074.
- flow/hcm/tree.tcl repeats two procedures of flow/lib/levels.tcl and
  flow/lib/balance.tcl (balancing by group, buffering slow leaves) with
  changes, because the partition's stamps hash those files and its routed
  layout had to be kept in this round; the older procedures are to be folded
  into the new ones.
- Commit 646857e also carried the partition's sign-off figures
  (runs/signoff.csv), its pending rows, the partition and placement pictures
  and the floorplan document's new tree text, which its message does not
  name.
