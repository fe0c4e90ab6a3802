Runs
====

Each row is a run that decided something. Slack is the worst setup slack at
ss_100C_1v60 with 5% OCV and 0.4 ns setup uncertainty, with ideal clocks before
the clock tree. Figures that rest on the SRAMs' timing are estimates, because
the macros have typical-only views (their delays are scaled by 2.24 at the slow
corner, see the budgets document).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - e02f046
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 144,600 (partition), 196,338 (top)
     - S1_first_synthesis.rst
   * - P0
     - before d53ed56
     - hcm
     - global placement
     - -1.458
     - -48.7
     - not run
     - not run
     - not run
     - 194,374
     - P0_top_charge_loop.rst
   * - P1
     - e02f046
     - hcm_partition
     - detailed placement
     - +0.330
     - 0
     - not run
     - not run
     - not run
     - 185,854
     - P1_partition_placement.rst
   * - P2
     - e02f046
     - hcm
     - detailed placement
     - +0.326
     - 0
     - not run
     - not run
     - not run
     - 302,470
     - P0_top_charge_loop.rst
   * - B1
     - e02f046
     - hcm, hcm_partition
     - testbench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - B1_bench.rst
   * - E1
     - e02f046
     - hcm, hcm_partition
     - early sign-off, floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - P1_partition_placement.rst

   * - C2
     - 791af6c
     - hcm, hcm_partition
     - scan shift and four-state reset simulations
     - 
     - 
     - 
     - 
     - 
     - 
     - C2_simulations.rst

   * - R1
     - fb91da5
     - hcm_partition
     - global route
     - +0.280
     - 0
     - +0.080
     - 0
     - not run
     - 200,511
     - R1_back_end_start.rst
   * - R1
     - fb91da5
     - hcm
     - clock tree
     - +0.088
     - 0
     - +0.080
     - not run
     - not run
     - 296,873
     - R1_back_end_start.rst
   * - R2
     - 5a42b07
     - hcm_partition
     - routed, ECO, GDS
     - +0.063
     - 0
     - +0.037
     - 0
     - 0 markers, 0 antenna nets
     - 204,136
     - R2_partition_grown.rst
   * - R3
     - 5a42b07
     - hcm
     - routed, GDS
     - -1.370
     - -125.6
     - -0.041
     - 0
     - 0 markers, 50 antenna nets
     - 305,169
     - R3_top_routed.rst
   * - S1
     - 5a42b07
     - hcm_partition
     - full sign-off
     - +0.065
     - 0
     - +0.033
     - 
     - DRC and LVS pass
     - 204,136
     - S1_first_signoff.rst
   * - S1
     - 5a42b07
     - hcm
     - full sign-off
     - -1.374
     - -120.6
     - -0.042
     - 
     - DRC and LVS fail at one H-tree buffer
     - 305,169
     - S1_first_signoff.rst
   * - S2
     - 476aa42
     - hcm
     - full sign-off after the first fixes
     - -1.374
     - -120.6
     - -0.042
     - 
     - one short, DRC and LVS fail at one H-tree buffer
     - 305,169
     - S1_first_signoff.rst
   * - G1
     - 9707902
     - hcm, hcm_partition
     - gate-level simulation from random starts
     - 
     - 
     - 
     - 
     - 
     - 
     - G1_power_up_state.rst
   * - S3
     - 2ca978b
     - hcm_partition
     - full sign-off, OPEN
     - +0.065
     - 0
     - +0.033
     - 
     - DRC and LVS pass
     - 204,136
     - S1_first_signoff.rst
   * - R4
     - e30e687
     - hcm_partition
     - routed, ECO (nothing to repair), GDS
     - +0.449
     - 0
     - +0.087
     - 0
     - 0 markers, 68 antenna nets
     - 205,630
     - R4_calibrated_rebuild.rst
   * - R4
     - 0d88fac
     - hcm
     - routed, ECO, GDS
     - +0.095
     - 0
     - +0.030
     - 0
     - 0 markers, 0 antenna nets
     - 341,352
     - R4_calibrated_rebuild.rst
   * - S4
     - 102173a, 0d88fac
     - hcm_partition
     - full sign-off, OPEN
     - +0.452
     - 0
     - +0.088
     - 
     - DRC and LVS pass; 68 antenna nets
     - 205,630
     - R4_calibrated_rebuild.rst
   * - S4
     - 0d88fac, b000854
     - hcm
     - full sign-off, FAIL on the partition abstract's mismatch; OPEN again at b000854 with it listed
     - +0.096
     - 0
     - +0.030
     - 
     - DRC, LVS and antenna pass
     - 341,352
     - R4_calibrated_rebuild.rst
   * - R5
     - 63b0160
     - hcm_partition
     - detailed routing; the antenna round's route stopped at 3,319 markers
     - -0.054 (global route)
     - -0.054
     - +0.042 (global route)
     - 0
     - 0 markers, 67 antenna nets before the round
     - 218,877 (global route)
     - R5_closure_rebuild.rst
   * - R5
     - 4a28ea3
     - hcm
     - global routing; detailed routing stopped after 4 iterations (19,872 markers)
     - +0.253 (global route)
     - 0
     - +0.078 (global route)
     - 0
     - 
     - 405,555 (global route, 12,465 diodes)
     - R5_closure_rebuild.rst

   * - R6
     - a6dd8d0
     - hcm_partition
     - final; no antenna round after detailed routing (``PARTITION_ANTENNA_ROUNDS=0``); sign-off S6 OPEN (antenna, electrical)
     - +0.436
     - 0
     - +0.033
     - 0
     - 0 markers, 67 antenna nets; DRC and LVS pass
     - 218,957
     - R6_closure_round.rst
   * - R6
     - 4c78dc6 (tree, routing), a4bc018 (ECO)
     - hcm
     - final; no antenna round after detailed routing (``TOP_ANTENNA_ROUNDS=0``); sign-off S6 OPEN (antenna, electrical, levels)
     - +0.153
     - 0
     - +0.038
     - 0
     - 0 markers, 229 antenna nets; DRC and LVS pass
     - 351,790
     - R6_closure_round.rst

   * - S6
     - a6dd8d0 (layout), 90d3b28 (run)
     - hcm_partition
     - full sign-off, OPEN (antenna, electrical)
     - +0.440
     - 0
     - +0.023
     - 
     - DRC and LVS pass; 67 antenna nets
     - 211,800
     - R6_closure_round.rst
   * - S6
     - a4bc018 (layout), 7b73cab (run)
     - hcm
     - full sign-off, OPEN (antenna, electrical, levels)
     - +0.139
     - 0
     - +0.034
     - 
     - DRC and LVS pass; 229 antenna nets
     - 351,790
     - R6_closure_round.rst

   * - R7
     - a6dd8d0 (through detailed routing), 78344b3 (antenna rounds, ECO, final)
     - hcm_partition
     - final; 3 antenna rounds after detailed routing and 2 in the ECO, 0 nets left; sign-off S7 PASS
     - +0.429
     - 0
     - +0.031
     - 0
     - 0 markers, 0 antenna nets
     - 219,215
     - R7_antennas_and_electrical.rst
   * - R7
     - run R6 (placement), 78344b3 (tree, routing, antenna rounds, ECO), a30d24a (global route)
     - hcm
     - ECO, third of three rounds still routing when recorded; 233 -> 1 antenna nets in three rounds after detailed routing; no sign-off
     - -0.035 (after the ECO's second round)
     - 
     - +0.030
     - 0
     - 0 markers after each finished step; 1 antenna net before the ECO's rounds
     - 
     - R7_antennas_and_electrical.rst
   * - S7
     - 78344b3 (layout), 566fecf (run)
     - hcm_partition
     - full sign-off, SIGNOFF PASS
     - +0.432
     - 0
     - +0.020
     - 
     - DRC and LVS pass; no antenna net
     - 212,058
     - R7_antennas_and_electrical.rst
   * - R8
     - 1e4297c (floorplan to global route; floorplan byte-identical at ec6652a), a0d859c (detailed routing, antenna rounds), e98c294 (ECO), 0d4dc23 (the ECO's last steps and the final stage, by hand)
     - hcm
     - final, from the ECO's first round with its antenna rounds run by hand (the ECO's third round stopped); its sign-off, not recorded: setup and hold pass, 6 open nets (a cell moved in an antenna round), 4 slew pins, antenna open
     - +0.081 (final stage)
     - 
     - +0.050 (final stage)
     - 0
     - 0 markers after detailed routing and each antenna round; 6 open nets (sign-off's routing and LVS); 1 antenna net (flow)
     - 379,613 (global route, the stage's count)
     - R8_top_rebuild.rst
   * - R9
     - 55553d3 (clock tree to final, on run R8's placement of 1e4297c)
     - hcm
     - final; 3 antenna rounds after detailed routing (round 1 run again after DRT-1231), 1 ECO round and its 2 antenna rounds, 0 nets left
     - +0.360 (final stage)
     - 0
     - +0.077 (final stage)
     - 0
     - 0 markers after detailed routing and each antenna round; no antenna net (flow)
     - 353,019 (final stage)
     - R9_top_signed_off.rst
   * - T9
     - 4d5908e (trial ``make signoff THREADS=8`` on a clean clone)
     - both
     - stopped in the sign-off runs, when the work landed; the partition byte-identical to S7 from synthesis to its final views (GDS and SPEF but for their date stamps), the top byte-identical to run R9 from synthesis to its final database; the hand-off step failed on the abstract (fixed in 73fc04c)
     - 
     - 
     - 
     - 0
     - as S7 and run R9
     - 
     - R9_top_signed_off.rst
   * - S9
     - 55553d3 (layout and run)
     - hcm
     - full sign-off, SIGNOFF PASS (figures recorded by a first run with --record, whose only fails were five pending rows left from run R8)
     - +0.352
     - 0
     - +0.066
     - 
     - DRC and LVS pass; no open net; no antenna net
     - 353,019
     - R9_top_signed_off.rst
   * - R10
     - 98b4211 (release 1.0: ``make signoff THREADS=8`` on a clean clone)
     - hcm_partition
     - final, GDS, views and hand-off; every database byte-identical to run R7's
     - +0.429 (final stage)
     - 0
     - +0.031 (final stage)
     - 0
     - 0 markers; no antenna net
     - 212,058
     - R10_release_1_0.rst
   * - R10
     - 98b4211 (release 1.0, the same run)
     - hcm
     - final, GDS and hand-off; every database byte-identical to run R9's
     - +0.360 (final stage)
     - 0
     - +0.077 (final stage)
     - 0
     - 0 markers; no antenna net
     - 353,019
     - R10_release_1_0.rst
   * - S10
     - 98b4211 (layout and run, within run R10)
     - hcm_partition
     - full sign-off with --record, SIGNOFF PASS; then --release, SIGNOFF PASS
     - +0.432
     - 0
     - +0.020
     - 
     - DRC and LVS pass; no antenna net
     - 212,058
     - R10_release_1_0.rst
   * - S10
     - 98b4211 (layout and run, within run R10)
     - hcm
     - full sign-off with --record, SIGNOFF PASS; then --release, SIGNOFF PASS
     - +0.352
     - 0
     - +0.066
     - 
     - DRC and LVS pass; no open net; no antenna net
     - 353,019
     - R10_release_1_0.rst
   * - T10
     - 98b4211 with the clock tree's cells fixed in place at global routing (not committed), on run R10's tree
     - hcm_partition
     - trial at 4 threads, final stage; own skew 0.337 ns at slow (0.507 ns in run R10); 29 pins over their slew limit (``scan_mode`` to the clock gates); not signed off
     - +0.346 (final stage)
     - 0
     - +0.077 (final stage)
     - 0
     - 0 markers; no antenna net
     - 211,887
     - R10_release_1_0.rst
   * - R11
     - d486178 (release 1.0's flow and RTL; ``make -j2 final-top route-partition THREADS=8`` into an empty build folder)
     - hcm_partition
     - final, GDS and views; figures and picture equal to run R10's
     - +0.429 (final stage)
     - 0
     - +0.031 (final stage)
     - 0
     - 0 markers; no antenna net
     - 212,058
     - R11_rebuild_and_eco1.rst
   * - R11
     - d486178, final stage with the report of e47f646 (the same run)
     - hcm
     - final and GDS; figures and pictures equal to run R10's
     - +0.360 (final stage)
     - 0
     - +0.077 (final stage)
     - 0
     - 0 markers; no antenna net
     - 353,019
     - R11_rebuild_and_eco1.rst
   * - S11
     - layout of run R11, run at d486178 (partition) and e47f646 (top)
     - hcm_partition
     - full sign-off with --record, SIGNOFF PASS; runs/signoff.csv unchanged
     - +0.432
     - 0
     - +0.020
     - 
     - DRC and LVS pass; no antenna net
     - 212,058
     - R11_rebuild_and_eco1.rst
   * - S11
     - layout of run R11, run at e47f646
     - hcm
     - full sign-off with --record, SIGNOFF PASS; runs/signoff.csv unchanged
     - +0.352
     - 0
     - +0.066
     - 
     - DRC and LVS pass; no open net; no antenna net
     - 353,019
     - R11_rebuild_and_eco1.rst
   * - E1
     - dbf0038 (ECO 1's scripts), on run R11's top
     - hcm (ECO 1)
     - netlist patch, placement and repair done; detailed routing of 2,479 nets not finished; not signed off
     - +0.360 (placement estimate of the new nets)
     - 0
     - +0.077 (the same)
     - 
     - 41,146 violations after the router's first pass, 18,726 after its third
     - 
     - R11_rebuild_and_eco1.rst
   * - E2
     - a35ada6 (ECO 1's scripts), on run R11's top
     - hcm (ECO 1)
     - netlist patch, placement and repair done; detailed routing of 2,508 nets not finished; not signed off
     - +0.360 (placement estimate of the new nets)
     - 0
     - +0.077 (the same)
     - 
     - 22,148 violations after the router's first pass, 149 after its thirteenth
     - 
     - R12_eco1_routing.rst
   * - E3
     - a03038c (routing), b15418f (cleanup), on run E2's patch
     - hcm (ECO 1)
     - detailed routing, cleanup and first extraction; stopped in the first repair round; not signed off
     - -24.055 (extracted)
     - -6,968.7
     - -0.201 (extracted, fast)
     - 1,162 gcells (the patch's global route)
     - 12 markers after the router's 56 passes, 0 after the cleanup
     - 
     - R13_eco1_detours.rst
   * - E4
     - 4317abb, on run R11's top
     - hcm (ECO 1)
     - netlist patch, repair and global route; detailed routing stopped after three passes; not signed off
     - -7.011 (global routes of every net)
     - -93.1
     - -0.111 (the same, fast)
     - 3,231 gcells
     - 15,641 violations after the router's third pass
     - 
     - R13_eco1_detours.rst
   * - R14
     - 52ee6d5
     - both
     - final, GDS; sign-off S14: hcm_partition passes, hcm fails electrical (5 slew pins) and drc (1 npc.2)
     - +0.432 (partition), +0.111 (top, sign-off)
     - 0
     - +0.020 (partition), +0.026 (top)
     - 0
     - 0 markers; 1 npc.2 at sign-off
     - 212,058 (partition), 358,840 (top)
     - R14_resync_layout.rst
   * - R15
     - 8022e95, on run R14's routed top
     - hcm
     - mend stage, final, GDS; sign-off S15: SIGNOFF PASS hcm, and the release bars pass on both levels
     - +0.108 (top, sign-off)
     - 0
     - +0.028 (top, sign-off)
     - 
     - 0 markers; clean at sign-off
     - 358,928 (top)
     - R15_mend.rst
   * - R16
     - 8fbed66, into an empty build folder
     - both
     - a diode beside each partition input; both levels to GDS (top with ``TOP_VIEWS=early``); sign-off S16: SIGNOFF PASS at both levels; GDS antenna check passes on both
     - +0.230 (partition, sign-off), +0.067 (top, sign-off)
     - 0
     - +0.030 (partition, sign-off), +0.027 (top, sign-off)
     - 0
     - 0 markers; clean at sign-off
     - 213,719 (partition), 359,282 (top)
     - R16_partition_antennas.rst

The layout pictures are ``hcm_place.png`` and ``hcm_partition_place.png``
(cell density after detailed placement) and ``hcm_final.png`` and
``hcm_partition_final.png`` (after routing), drawn with the logic cells alone
(no fill, tap or diode cells). The placement pictures are byte-identical to
those of run R14 (the partition's also to run R10's), and both final
pictures are run R16's.
The worst setup paths after placement are in ``hcm_place_setup.txt`` and
``hcm_partition_place_setup.txt``. The sign-off's worst setup and hold
paths are in ``hcm_worst_setup.txt``, ``hcm_worst_hold.txt``,
``hcm_partition_worst_setup.txt`` and ``hcm_partition_worst_hold.txt``,
both levels' from sign-off S16 in run R16 (each file names its run).
runs/signoff.csv holds the figures that the last full sign-off of each level
recorded.
