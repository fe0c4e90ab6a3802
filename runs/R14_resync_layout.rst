Run R14: the resync mend, laid out anew
=======================================

The resync mend (specification, Resync) changes the top's ring, scatter and
registers, and the flow now gives each corner its own SRAM derates where it
repairs and reports hold. Both levels were built again into an empty build
folder, stage by stage with ``make`` at ``THREADS=8``, from the files of
commit 52ee6d5: the partition's stages ran from commit a3d1f1c on, and no
later commit changes a file that they read, and the top's from synthesis to
global routing ran at 012d711 and 52ee6d5. Sign-off S14 followed on the
final databases. Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold);
figures that rest on the SRAMs' timing are estimates, because the macros
have typical-only views.

What changed in the flow
------------------------

Hold at the fast corner. ``set_timing_derate`` takes no corner, and every
session that loads the slow and the fast corner set the slow role, so the
flow repaired and reported hold at ff_n40C_1v95 with the SRAMs' hold checks
scaled by 2.24 instead of 1.10. Their hold constraints are -0.056 ns, so the
flow read hold at their inputs 64 ps milder than sign-off. These sessions now
take the role ``slow_fast``: the slow corner's late factors and the fast
corner's early ones. A scratch session on the SRAM's typical view showed that
OpenSTA applies late cell-check derates to setup and early ones to hold::

    check early 1 late 5:  setup required 9.49 (9.90 with 1 and 1), hold unchanged
    check early 5 late 1:  hold required -0.28 (-0.06), setup unchanged

Legalization at placement. The top's placement stopped on DPL-0036: one repair
buffer, ``wire20406``, lay beyond the legalizer's default reach of 500 sites
and 100 rows. The legalizer now tries once more with 1,600 sites and 240 rows,
which placed it. The partition legalizes at the first try, and its
``3_place.odb`` came out byte for byte as before the change.

Antenna repair at global routing. The first try of the top's global-route
stage stopped on GRT-0116 in the incremental route after the repair that
follows the diodes. The antenna repair had put layer jumpers on 889 nets
beside its diodes. Three trials from the same clock-tree database:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - A
     - the incremental route opened before each repair
     - the same met5 overflow, 65,534 gcells (a saturated count), every
       other layer clean
   * - B
     - ``repair_antennas -diode_only``
     - 4,080 diodes, no overflow, 240 slew pins before the repair that follows
   * - C
     - a full global route in place of the last incremental one
     - no overflow, but the jumpers are routed over again and lost

The stage now repairs with diodes only (trial B). It ended with no overflow,
9 slew pins after the last repair and 11 nets over the antenna rules.

Stages
------

Stage times at ``THREADS=8`` (s). Some stages shared the machine with trials
and CI runs.

==========================  ===============  ===============
stage                       partition        top
==========================  ===============  ===============
synthesis                   19               32
floorplan                   3                14
placement                   89               361
clock tree                  63               108
global routing              88               191
detailed routing            2,540            2,176
antenna rounds              763              788
ECO                         1,359            6,851
final stage                 57               102
==========================  ===============  ===============

The partition's RTL and flow files are those of release 1.0, apart from the
session-role change, which leaves a level without SRAMs as it was. Its final
figures and its layout pictures equal run R10's, and its sign-off gave the
same figures (below).

Flow figures
------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - partition
     - top
   * - cells after synthesis
     - 19,616
     - 27,380 (release 1.0: 27,180)
   * - WNS at slow, placement (ideal clocks)
     - +0.132 ns
     - -0.731 ns (TNS -1.591), from ``u_bitmap_y`` read data across the
       macro to ``u_scatter.u_charge.capture_repeated``
   * - WNS at slow, after the tree's repair
     - 
     - +0.107 ns
   * - WNS at slow, global routes before and after repair
     - 
     - -0.435 ns, then -0.077 ns (TNS -0.170)
   * - global-route overflow
     - 0
     - 0
   * - detailed-routing markers
     - 0
     - 0 (26,363 after the first pass, 15 passes)
   * - antenna nets after detailed routing
     - 67, 0 after the rounds
     - 80, 0 after two rounds
   * - ECO
     - two rounds
     - four rounds (206, 33, 1 and 0 cells added or resized); its first
       detailed route took 18 passes from 17,078 markers to 0; 32 antenna
       nets after the rounds, 0 after two antenna rounds
   * - WNS at slow (final stage)
     - +0.429 ns
     - +0.117 ns
   * - worst hold at fast (final stage)
     - +0.031 ns
     - +0.029 ns
   * - hold cells (final stage)
     - 138, 0.65%
     - 65, 648 um2, 0.18%
   * - logic cells, area and density without fill, tap and diode cells
     - 219,215 um2, 51.0%
     - 36,133 cells, 348,268 um2, 19.9%
   * - skew across both levels, insertion delay (flow's estimate)
     - 
     - 0.546 ns and 5.176 ns at slow, 0.187 ns and 1.881 ns at fast; taps
       spread by 0.006 ns at slow

Finding: the APB clock's leaf nets after routing. Every ECO round reported 5
pins over their slew limit at the slow corner, and the resizer left them,
since they are on clock nets::

    clock_leaf20621/A        0.75    0.90   -0.15 (VIOLATED)
    clock_leaf20622/A        0.75    0.87   -0.12 (VIOLATED)
    clock_leaf20625/A        0.75    0.79   -0.04 (VIOLATED)

(the other two are the antenna diodes on the same net). The tree's
``clkbuf_3_2_0_pclk_registers`` (a ``clkbuf_16`` at 1,240, 1,531 um) drives
leaf buffers of the ``pclk`` registers at 1,565, 601 um and 993, 642 um, about
1.2 mm away, and ``clkbuf_3_1_0_pclk_registers`` one at 1,891, 506 um. The
leaves' own registers stay under the clock-pin limit (0.205 ns at most, flow's
figure), but the leaf inputs break the design's 0.75 ns limit. The fix is a
repeater on such a clock net beside its far leaves, placed by the ECO before
its repair; it was not made in this run.

Sign-off
--------

``make signoff-partition`` and ``make signoff-top`` ran ``signoff run
signoff/NAME.toml --record`` on the final databases, at 6 and 7 cores; this
is sign-off S14::

    SIGNOFF PASS hcm_partition: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL hcm (not signed off): 28 passed; failed: drc, electrical; not applicable: frozen, rebuilt, faults, record

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 5 pins over; worst clock_leaf20621/A 0.9313 ns (at most 0.75), antenna_route_1_2273/DIODE 0.9313 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 5 pins over; worst clock_leaf20621/A 0.9313 ns (at most 0.75), antenna_route_1_2273/DIODE 0.9313 ns (at most 0.75)
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (994.60, 368.32) in hcm

The npc.2 fault lies where ``_36960_`` (o21ai_1, 992.68 to 994.52 um) abuts
``_36799_`` (and2_0, from 994.52 um) in the row at y = 367.20 um. Both items
stand in signoff/pending. The partition's figures equal sign-off S10's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - sign-off S10 (release 1.0)
     - sign-off S14
   * - top setup slack
     - +0.352 ns
     - +0.111 ns
   * - top hold slack
     - +0.066 ns
     - +0.026 ns
   * - top cells after synthesis
     - 27,180
     - 27,369
   * - top cell area
     - 353,019 um2
     - 358,840 um2
   * - top wire length
     - 2,678,530 um
     - 2,675,770 um
   * - top power at tt_025C_1v80
     - 76.684 mW
     - 76.898 mW
   * - clock-pin slew at typical
     - 143.2 ps
     - 126.1 ps
   * - IR drop, ``VGND`` and ``VPWR``
     - 0.27% and 0.25%
     - 0.274% and 0.251%

The top's worst setup path now runs from ``u_bitmap_y``'s read data
(``dout1[22]``, launched at the falling edge) out of the macro's north face,
west into the hub and back east to ``u_scatter.u_charge.capture_repeated``,
about 1.3 mm of wire. The scatter's read side still has no placement guide.

What was not run
----------------

``make own-checks`` passed on the final databases, netlists and extraction:
flat ``func`` setup +0.117 ns at slow and +3.811 ns at fast, hold +0.230 ns at
slow and +0.029 ns at fast; ``shift`` setup +16.794 ns at slow; taps spread by
0.006 ns at slow and 0.002 ns at fast; skew across both levels 0.554 ns at
slow and 0.185 ns at fast; insertion delay 5.229 ns midway and 5.491 ns late
at slow; hold cells 0.18% at the top (35 on scan paths, 30 others) and 0.65%
in the partition; utilization 51.0% and channels of 40.00 um. Every bad case
failed as it must. The clock-slew check reads the same ``pclk`` leaf at 0.903
ns, which it does not judge, since the SDC sets no clock-path limit.

``make handoff`` wrote 16 files for each level, and ``make sim-scan-final``
passed on both final netlists: every chain of both levels shifted its pattern
out after exactly its length, and the broken chain and the early ``scan_en``
failed as they must.

Not run or not done: the fix of the two failing sign-off items, ``signoff run
--release``, ``make clock-note``, ``make port-budgets`` and ``make
block-pins`` on these databases, and one ``make signoff`` from a clean
checkout; this run was made stage by stage, with trials beside it. The top's
clock-tree stage first ran as a trial on the globally routed partition's
views, and then again, as recorded here, on the routed partition's.
