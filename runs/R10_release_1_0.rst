R10: release 1.0 from one make signoff
======================================

Release 1.0 was built by one ``make signoff THREADS=8`` on a clean clone of
commit 98b4211, started at 22:13 UTC on 27 December and ended at 02:49 UTC
on 28 December (4 hours 36 minutes). The build folder started empty, and every stage of both levels ran
from the committed files. Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold); figures that rest on the SRAMs' timing are estimates, because the
macros have typical-only views. A second OpenROAD run at 4 threads (trial T10,
below) and the partition's ``signoff run --release`` shared the machine for
part of the time, which lengthened some stages but changes no result, since
every tool ran at its pinned thread count.

Stages
------

==========================  ===============  ===============
stage                       partition (s)    top (s)
==========================  ===============  ===============
synthesis                   20               38
floorplan                   3                14
placement                   109              414
clock tree                  73               149
global routing              89               252
detailed routing            2,515            1,759
antenna rounds              1,024            1,265
ECO                         1,981            3,410
final stage                 66               109
==========================  ===============  ===============

The top's final stage ended at 01:56. The hand-off (6 minutes), the two
sign-off runs with ``--record`` (partition 7 minutes, top 17), the own checks
(19 minutes) and the simulations (5 minutes) followed, and the run
ended with ``signoff: every part passed``.

Every database matches the stage-by-stage runs byte for byte (``cmp``), the
partition's those of run R7 and the top's those of run R9: ``synth.v``,
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_route_detailed.odb``, ``5_route.odb``, ``5_eco.odb``, ``6_final.odb``,
``6_final.v`` and ``6_final.def`` of both levels, and the partition's
abstract and timing views. The GDS and SPEF files differ in their date
stamps alone. Run R9 itself was made from run R8's placement at commit
1e4297c, so this run also shows that the committed flow reproduces that
placement from the RTL.

Flow figures
------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - partition
     - top
   * - stage reached
     - final, GDS, views
     - final, GDS
   * - WNS at slow (final stage)
     - +0.429 ns
     - +0.360 ns
   * - TNS
     - 0
     - 0
   * - worst hold at fast (final stage)
     - +0.031 ns
     - +0.077 ns
   * - global-route overflow
     - 0
     - 0
   * - detailed-routing markers
     - 0
     - 0
   * - antenna nets
     - 67 after detailed routing, 0 after three rounds; 2 after the ECO, 0
       after its rounds
     - 235 after detailed routing, 0 after three rounds; 64 after the ECO, 0
       after its two rounds
   * - cell area
     - 212,058 um2
     - 353,019 um2
   * - own skew at slow
     - 0.507 ns
     - 0.524 ns across both levels

Partition lines (final stage)::

    final: rows 429872 um2, macros 0 um2, cells 219215 um2, utilization 51.0%
    final: clock clk at slow, 3556 registers, latency min 2.781 max 3.287 mean 3.001 ns, skew 0.507 ns
    final: worst setup slack 0.429 ns, TNS 0.000 ns at the slow corner
    final: worst hold slack 0.031 ns, TNS 0.000 ns at the fast corner
    final: 138 hold cells, 1381 um2, 0.65% of 212058 um2 of cells (limit 8.0%)

Top lines (final stage)::

    final: worst setup slack 0.360 ns, TNS 0.000 ns at the slow corner
    final: worst hold slack 0.077 ns, TNS 0.000 ns at the fast corner
    final: taps at slow u_partition_0 2.060, u_partition_1 2.064, u_partition_2 2.051, u_partition_3 2.047, mean 2.055 ns, spread 0.017 ns (limit 0.15)
    final: at slow, skew across both levels 0.524 ns (limit 0.70), insertion delay 5.025 ns (limit 6.00)
    final: at fast, skew across both levels 0.163 ns (limit 0.70), insertion delay 1.805 ns (limit 6.00)
    final: 77 hold cells, 763 um2, 0.22% of 353019 um2 of cells (limit 8.0%)

As in run R9, the top's first antenna round stopped on DRT-1231 at
``u_registers.points_sent[2]`` and ran again in a session of its own with
that cell's nets routed anew; no ECO round stopped so.

Hand-off and documents
----------------------

``make handoff`` wrote 16 files for each level into ``build/handoff`` (GDS,
LEF, Liberty and SPEF at three corners, both netlists, the SDC of both modes
at three corners), with their hashes. After the run, ``make clock-note``
(runs/clock_note.txt), ``make port-budgets`` and ``make block-pins`` ran on
its final databases. The port budgets and the pin tables came out line for
line as those from runs R7 and R9 that the budgets and integration notes
quote, and the clock note changed only in its title and in the SPEF files'
hashes.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/hcm_partition.toml -j 8 --record``
and then the same on ``signoff/hcm.toml``; this is sign-off S10. Both passed,
and their figures went to runs/signoff.csv, where they equal those of
sign-offs S7 and S9::

    SIGNOFF PASS hcm_partition: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hcm: 30 passed; not applicable: frozen, rebuilt, faults, record

Then ``signoff run signoff/NAME.toml --release`` ran on each level, each with
an ``--out`` of its own (``build/signoff_release/NAME``); the partition's
started once its views were written, the top's once its GDS was, beside the
rest of the run. Both passed every item, ``record`` included::

    SIGNOFF PASS hcm_partition: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS hcm: 31 passed; not applicable: frozen, rebuilt, faults

Figures of the sign-off (worst over modes and corners; setup at
ss_100C_1v60 with 5% OCV, and estimates through the SRAMs):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - setup slack
     - +0.432 ns
     - +0.352 ns
   * - hold slack
     - +0.020 ns
     - +0.066 ns
   * - timed endpoints
     - 14,992
     - 25,837
   * - cells after synthesis
     - 19,616
     - 27,180
   * - cell area
     - 212,058 um2
     - 353,019 um2
   * - wire length
     - 1,426,820 um
     - 2,678,530 um
   * - power at tt_025C_1v80 (SRAM power an estimate)
     - 2.906 mW
     - 76.684 mW

The notes that the sign-off printed say what it left out. Equivalence and
the RTL check compare with ``scan_en`` low and leave the scan outputs out, and
one of the top's 17,590 compare points (``u_merger.spare_point[7]``) rests on
20,000 random cycles rather than a proof. DRC and LVS of the top read the
partition and the SRAMs as black boxes (the partition passed its own run), and
density was not checked. The top's mutant survivors are 4
(``high_copy_valid`` stuck at 1) and 90 (``spare_point_valid`` never reset),
argued unkillable in runs/B1_bench.rst.

Own checks and simulations
--------------------------

``make own-checks`` ran on the final databases, netlists and extraction of
this run, the scan shift simulation on its placed netlists and the four-state
reset simulation on the RTL. Every check passed, and each failed on its bad
cases as it must.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - check
     - result
     - limit
   * - flat timing, ``func``
     - setup +0.396 ns at slow, +3.892 ns at fast; hold +0.230 ns at slow,
       +0.031 ns at fast; every interface class (window bus, window ready,
       links, runs, run ready, reset, scan) above zero
     - >= 0
   * - flat timing, ``shift``
     - setup +18.891 ns at slow, +22.642 ns at fast; hold +0.230 ns at slow,
       +0.031 ns at fast
     - >= 0
   * - tap arrivals
     - 2.048 to 2.065 ns at slow (spread 0.017 ns), 0.736 to 0.743 ns at fast
       (0.007 ns)
     - 0.15 ns
   * - skew across both levels
     - 0.542 ns at slow, 0.156 ns at fast; the partition's own 0.507 ns and
       0.149 ns
     - 0.7 ns
   * - insertion delay
     - 5.111 ns midway and 5.366 ns late at slow; 1.820 and 1.911 ns at fast
     - 6.0 ns
   * - clock-pin slew at a register
     - 0.234 ns at slow, 0.143 ns at typical, 0.103 ns at fast (the SDC sets
       no clock-path limit, so this check judges nothing beyond that; the
       sign-off's ``clocks`` judges 150 ps at typical)
     - none set
   * - hold cells
     - partition 138 (0.65%; 129 on the links, 8 on scan, 1 other); top 77
       (0.22%; 55 on scan, 21 from ``hit_data``, 1 other)
     - 8% of cell area
   * - partition utilization, channels
     - 51.0%; three channels of 40.00 um
     - 50% +/- 3; 40 um
   * - scan shift simulation
     - partition 4 chains of 889 flops; top 8 chains (7 on ``clk`` of 2,700
       or 2,701 flops through 16 lockup latches, 1 on ``pclk`` of 63); every
       chain shifts its pattern out after exactly its length, and ``scan_en``
       keeps its rule; on the placed netlists
     - 
   * - four-state reset simulation
     - no unknown control output over 345 ``clk`` and 108 ``pclk`` cycles
       after release; on the RTL
     - 

Finding 7: the partition's own skew
-----------------------------------

The partition's own skew after routing is 0.507 ns at the slow corner,
against 0.223 ns on the tree stage's placement estimate. It was read on this
run's routed partition (the same bytes as run R7's) and on the tree stage's
database, group by group and net by net (OpenROAD sessions at 2 threads on
``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb`` with its slow extraction,
the flow's own latency measure, and the global-route stage's steps replayed
in memory with the clock nets' guides after each step).

Almost all of the growth sits on one net. ``clknet_0_u_row_group.row_clock``,
behind the row group's clock gate, feeds the eight ``clkbuf_8`` branch
buffers of the row group's 1,280 registers. The tree stage estimated it at
783 um on met3 and met4; it was routed at 1,141 um, 35% of it on met1 and
met2, with 71 vias. Its wire capacitance rose from 168 to 259 fF, the
resistance to its eastern branches reached 650 to 775 ohm, and the slew at
the branch buffers rose from 0.319 ns to 0.47 to 0.50 ns. The row group
came out 0.277 ns later on average, every other group 0.03 to 0.12 ns later.
The seven ``clkbuf_16`` delay buffers in front of the free registers (1.649 ns
estimated, 1.670 ns routed), the clock gates and the leaves kept their delays
within 0.02 ns.

========================================  ===========  ===========  ==========
group (registers)                         estimate     routed       mean shift
                                          mean (ns)    mean (ns)    (ns)
========================================  ===========  ===========  ==========
``u_row_group.u_row_gate`` (1,280)        2.900        3.178        +0.277
``u_run_encoder.u_encoder_gate`` (517)    2.859        2.887        +0.027
``u_window.u_waiting_gate`` (446)         2.826        2.910        +0.085
``u_window.u_main_gate`` (446)            2.798        2.882        +0.084
``u_window.u_link_gate`` (256)            2.884        3.002        +0.118
``u_row_group.u_high_gate`` (128)         2.794        2.907        +0.112
run queue slots, 16 gates (384)           2.808        2.874        +0.066
free (99)                                 2.825        2.854        +0.029
========================================  ===========  ===========  ==========

The first global route keeps that trunk on met3 and met4. The global-route
stage's two antenna repairs then place diodes and legalize around them, which
moved four of the trunk's eight branch buffers by 1.9 to 5.4 um, and the trunk
was routed again, partly on met1 and met2. The skew on the global-route
estimate jumps there from 0.250 to 0.483 ns.

Trial T10 tried the fix at the cause. On a copy of this run's clock-tree
database, the global-route stage first fixed the 689 cells of the clock tree
in place (buffers, delay cells and clock gates, placement status FIRM), and
the partition was then routed, given its antenna rounds, its ECO and its final
stage by the flow of commit 98b4211 at 4 threads. Nothing of it is in
release 1.0.

=================================  ============  ============
partition, final stage             run R10       trial T10
=================================  ============  ============
own skew at slow                   0.507 ns      0.337 ns
own skew at fast                   0.149 ns      0.093 ns
worst setup at slow                +0.429 ns     +0.346 ns
worst hold at fast                 +0.031 ns     +0.077 ns
hold cells                         138           135
antenna nets after detailed route  67            72
pins over the slew limit at slow   0             29
=================================  ============  ============

The trial cut the skew by 0.17 ns, but it is not ready to go in. Its routed
layout left 29 pins over their slew limit at the slow corner, which the ECO
did not repair: the ``SCE`` test-enable pins of the 22 clock gates, the
``scan_mode`` buffer that drives them and six antenna diodes on that net
(1.53 to 1.57 ns for 1.5). The ECO's second and third rounds changed nothing
on that net. That net was already the partition's closest to its limit: in
sign-off S10 its worst pin, ``u_row_group.u_high_gate.u_gate/SCE``, reads
1.437 ns for 1.5 at ss_100C_1v60. Why it came out slower in the trial was not
traced, and the trial's layout was not signed off. The next change must first clear that net,
for example with the tree's buffers and delay cells fixed in place but the
clock gates left free, and be judged again through routing.

Where the closure's findings stand
----------------------------------

=====  ==================================================================
item   state after run R10
=====  ==================================================================
1      done in run R5; the low flag decides the isolated-run rule
2      partition antennas pass (S10)
3      partition slew and capacitance pass (S10)
4      top slew and capacitance pass at every corner (S10)
5      clock-pin slew 143.2 ps at typical on the top (S10, limit 150 ps)
6      the top is built and signed off on the routed partition's views
7      skew across both levels 0.542 ns at slow (flat), under the 0.55 ns
       aim; the partition's own skew, 0.507 ns, is unchanged, its cause is
       found and a fix is tried (trial T10), not yet in the flow
8      done in run R5; survivors 4 and 90 argued unkillable (S10's
       mutants pass, 29 of 30 and 19 of 20)
9      done in run R5; the shift rule is asserted in the scan simulation,
       which passed here
10     every recorded run from R5 on at 8 threads, trial T10 at 4
11     done in run R5
12     answered in run R7, not changed: no placement guide for the
       scatter's read side
13     CI of commit 98b4211 passed in 694 s, and a dry run of ``.ci/run``
       on a clean clone of commit 85d94b0 at 3 threads in 757 s, under
       the 20 minutes that CI aims at
=====  ==================================================================

Not run, or open
----------------

- Finding 7: the partition's own skew stays at 0.507 ns at the slow corner.
  Its cause and a first fix are above; the fix is not in release 1.0.
- The partition's ``scan_mode`` net to its clock gates' test enables is its
  closest to a limit: 1.437 ns of slew for 1.5 at ss_100C_1v60, at
  ``u_row_group.u_high_gate.u_gate/SCE`` (sign-off S10).
- Finding 12: the scatter's read side has no placement guide. The worst
  setup path of the top is the read select ``csb1`` of ``u_bitmap_u`` from
  ``u_partition_3/window_ready`` (+0.352 ns in sign-off S10, +0.396 ns flat),
  an estimate on the SRAMs' typical-only views.
- An ECO round whose router stops on DRT-1231 fails the stage and names the
  cells. It has no second try in a session of its own, as the antenna rounds
  have. No ECO round of this run stopped so.
- The scan shift simulation runs on the placed netlists and the four-state
  reset simulation on the RTL, not on the final netlists. The sign-off's
  ``gatesim`` runs the testbench on the final netlists.
- Equivalence and the RTL check compare with ``scan_en`` low, and one compare
  point of the top rests on random cycles (above).
- The partition's GDS and SPEF differ from sign-off S7's in their date stamps,
  so the hand-off files' hashes change from run to run.
