R8: the top rebuilt for its slew misses
=======================================

The top was built again at 8 threads from its floorplan, on the views of the
partition of sign-off S7 (layout of commit 78344b3), stage by stage with the
flow's own scripts (the commands that make runs, started by hand; make itself
would have rebuilt the partition's last stages, whose stamps the comment
edits since run R7 had made stale). Floorplan, placement, clock tree and
global routing are those of commit 1e4297c (the floorplan is byte-identical
at ec6652a), detailed routing and the antenna rounds those of a0d859c, the
ECO that of e98c294, and the ECO's last steps and the final stage, run by
hand on the ECO's first round's database, those of 0d4dc23 (the same files
for these steps). Timing is at ss_100C_1v60
(setup) and ff_n40C_1v95 (hold); figures that rest on the SRAMs' timing are
estimates, because the macros have typical-only views. Figures marked
"estimate" are on the flow's placement or global-route parasitics.

What changed, and why
---------------------

Run R7 left four kinds of slew miss on the routed top that no repair
reached. They were read on a trial ECO's database after its second round,
with OpenSTA at ss_100C_1v60 on that round's extraction
(``report_check_types -max_slew -violators``, then the driver, fanout and
bounding box of each net, and ``report_net`` and ``report_checks`` of two of
them, in sessions of their own):

- The west edge's ports sit in the 40 um channels between the partitions,
  where the 20 um halos leave no rows. Their buffers from placement stood at
  the hub, about 780 um east of the ports, so each port drove 780 um of wire
  from the SDC's driving cell (``sky130_fd_sc_hd__buf_4``): ``apb_addr[6]``
  read 0.80 ns. A buffer inserted at the port was legalized at the hub too;
  with 59 such buffers (limit 100 um) the global-route estimate showed 71 pins
  over the limit, the ports themselves among them at up to 0.84 ns.
- ``scan_mode``'s net to the clock gates' test enables (29 loads over 247 by
  963 um from one ``buf_16``) read 0.80 ns: case analysis holds it, and
  ``repair_design`` leaves such a net alone after placement.
- The tree net ``clknet_4_15__leaf_clk_registers`` read 0.78 to 0.80 ns at
  all its twelve loads: the read-port clock buffer of ``u_charge_3``, which
  ``hang_on_leaves`` had placed beside the macro's ``clk1`` pin, hung on it
  514 um from its nearest load (0.355 pF of wire on the net in all). Two
  more charge macros' read ports hung 500 um from theirs.
- A bitmap write-data net (``net21413``, one ``buf_12`` to ``din0[16]``)
  carried 0.268 pF of wire for 383 um between its pins, a route around the
  macro, and read 0.91 ns; a flop driving five loads over 207 by 215 um with
  two diodes read 0.86 ns. These are nets that the ECO's ``repair_design``
  buffers on placement estimates and whose new routes come out over the limit
  again.

=============================================  =====================================================
change                                         cause, and what it gave
=============================================  =====================================================
three rows along the middle of each channel    the port buffers' place; the rows first run to the
between partitions, at its west end, cut       hub's rows, so that the grid's rails join theirs, and
back after the grid to a halo's width short    are cut back with their taps after ``pdngen``; the
of the first link pin (commit 1e4297c)         floorplan database is byte-identical after the
                                               refactoring of ec6652a
the floorplan check's keep-out strip spans     the channel rows lie beside the faces' pinless west
each face's pins and the halo beyond them      end; its bad case gains a cell moved 10 um below
                                               ``u_partition_1``'s link pins, which it reports
an input port still more than 300 um from a    ``apb_enable``, ``apb_sel``, ``apb_wdata[2]`` and the
load gets a buffer beside it at the clock      hits' far bits (24 ports); the port's net is held so
tree, behind a held net                        that ``repair_timing`` neither removes the buffer nor
                                               puts another in front (it stopped on RSZ-3009 with
                                               the buffer held instead)
repeaters every 250 um at most from the tree   the three far read ports and one write port (2, 2, 2
net's nearest load to an SRAM clock buffer     and 1 repeaters)
``scan_mode`` freed from case analysis for     as at placement; in the ECO a setting of the level
``repair_design`` at global routing and in     (``eco_free_inputs``), so that the partition's ECO
the top's ECO                                  stays that of S7
the ECO aims 25% under the slew and            with 10, the trial's rounds left 61 and 39 pins
capacitance limits at the top
the antenna step at global routing opens       it stopped on the port nets (ODB-0373)
every held net
an antenna round that stops on a pin           round 1 stopped on DRT-1231 at the reset pin of
without an access point moves that cell and    ``u_merger.u_close_queue.write_pointer_delayed[1]``;
runs again (a0d859c; taken out again after     moved by two sites, the round reported no marker, but
this run)                                      the sign-off found the cell's six nets open
the top's ECO repairs hold in every round      hold had a round of its own, which a round with slew
(8f7bc2c)                                      left to repair never reaches; the routed top began at
                                               -0.023 ns of hold with 189 slew pins
=============================================  =====================================================

Two tries did not work and are not in the flow: a second ``repair_design``
after the diodes of global routing, inside an incremental global route,
stopped on EST-0104 (inconsistent parasitics state), as in run R7 without
it; and the pin access of the globally routed top (``pin_access -verbose
2``, a session of its own) counts four pins without an access point
(``#stdCellPinNoAp = 4``) but does not name them, so the cells could not be
moved before detailed routing.

Top
---

Floorplan, placement (at 1e4297c)::

    floorplan: 3 rows in the channel at 634.72 um, cut back to x 237.82 after the grid
    floorplan: 3 rows in the channel at 1278.56 um, cut back to x 237.82 after the grid
    floorplan: 3 rows in the channel at 1922.40 um, cut back to x 237.82 after the grid
    floorplan: 9 channel rows cut back, 285 taps beyond them removed
    place: worst setup slack -0.347 ns, TNS -1.903 ns at the slow corner

The floorplan check passes on the placed top (``scripts/check_floorplan.tcl``,
``keep-out: halos of 20.0 um beside the pins of every pin face checked``)
and fails on its bad case with the three findings it must give.

Clock tree and global routing::

    clock: clock_sram_57954 fed through 2 repeaters over 518.6 um from clknet_4_15__leaf_clk_registers
    cts: 24 input ports more than 300 um from a load got a buffer beside them
    cts: at slow, skew across both levels 0.507 ns (limit 0.70), insertion delay 5.006 ns (limit 6.00)
    cts: worst setup slack 0.223 ns, TNS 0.000 ns at the slow corner
    cts: worst hold slack 0.080 ns, TNS 0.000 ns at the fast corner
    route: global routing without overflow
    route: 0 pins over their slew limit and 0 over their capacitance limit after the repair
    route: 219 pins over their slew limit and 0 over their capacitance limit after the diodes
    route: 4 nets break the antenna rules after global routing
    route_global: worst setup slack 0.067 ns, TNS 0.000 ns at the slow corner
    route_global: worst hold slack 0.058 ns, TNS 0.000 ns at the fast corner

The pins over the limit after the diodes are nets that carry many of them
(up to 0.97 ns) and the bitmap ``addr1`` pins (1.29 ns); the report is
``build/hcm/5_1_grt.electrical.rpt``.

Detailed routing (1,977 s) and the antenna rounds (1,548 s)::

    route: 0 violations after detailed routing
    route: 255 nets break the antenna rules after detailed routing
    antennas: round 1 stopped on a pin of u_merger.u_close_queue.write_pointer_delayed\[1\]$_DFF_PN0_ without an access point; the cell moved, the round runs again
    antennas: round 1, 255 nets broke the rules, 487 diodes, 0 markers, 19 nets left
    antennas: round 2, 19 nets broke the rules, 80 diodes, 0 markers, 4 nets left
    antennas: round 3, 4 nets broke the rules, 30 diodes, 0 markers, 2 nets left
    route: 0 detailed-routing violations after the antenna rounds

The ECO (commit e98c294; the first start at 8f7bc2c stopped on EST-0104
after its edits, see the table above)::

    eco: routed layout, worst setup 0.020 ns at slow, worst hold -0.023 ns at fast
    eco: 189 pins over their slew limit and 0 over their capacitance limit at slow
    eco: 5 balancing cells in front of leaves later than 5.091 ns at slow
    eco: after the edits, worst setup 0.020 ns at slow, worst hold -0.023 ns at fast
    eco: round 1, 331 cells added or resized
    eco: round 1, 752 nets routed again, 36037 keep their guides and wires
    eco: round 1, 0 detailed-routing violations
    eco: after round 1, worst setup 0.084 ns at slow, worst hold 0.045 ns at fast
    eco: 1 pins over their slew limit and 0 over their capacitance limit at slow
    eco: round 2, 67 cells added or resized
    eco: round 2, 165 nets routed again, 36645 keep their guides and wires
    eco: round 2, 0 detailed-routing violations
    eco: after round 2, worst setup 0.054 ns at slow, worst hold 0.047 ns at fast
    eco: 1 pins over their slew limit and 0 over their capacitance limit at slow
    eco: round 3, 17 cells added or resized
    eco: round 3, 42 nets routed again, 36776 keep their guides and wires

In round 1, ``repair_design`` found 328 nets under its 25% margin, resized
229 cells and put 84 buffers on 125 nets, and the hold repair 13 buffers for
14 endpoints; setup needed no repair. The router took 1 h 16 min for the 752
nets (``DRT-0267``, elapsed), from 3,922 markers after its fourth iteration to
none after its 27th, most of them on its last few hundred markers. Global
routing left its 219 pins over the limit after the diodes to the ECO, which
met 189 after routing (not sorted by kind in this run); with the repair after
the diodes of commit 0d4dc23 the next build should bring far fewer to it.

Round 2's ``repair_design`` worked on the nets under its margin (96; 46 cells
resized, 21 buffers on 51 nets), with no setup repair. The pin left after
both rounds is ``u_bitmap_y.u_macro/din0[19]`` at 0.89 ns (OpenSTA on round
2's database and extraction, ``report_check_types -max_slew -violators``, a
session of its own): a bitmap write-data net like run R7's ``net21413``,
whose route runs around the macro to its pin, so that each buffer that the
repair places on its estimate still drives the detour. A buffer placed beside
such SRAM input pins, as the SRAM clock buffers are, would end it; that was
not made. Round 3 was still in detailed routing when this record was
written.

So that a finished top could be timed sooner, the ECO's own last steps (its
antenna rounds, then the final stage) were started by hand on round 1's
database, in a copy of the project of its own at 6 threads, while rounds 2
and 3 went on. Its first antenna round::

    antenna_round: 107 nets broke the rules, 194 diodes, 0 markers, 11 nets left

The first round's new wires thus broke the rules on 107 nets. Its second
round::

    antennas: round 2, 11 nets broke the rules, 33 diodes, 0 markers, 1 nets left

(2,156 s for both), and the final stage (92 s) on the result::

    final: worst setup slack 0.081 ns, TNS 0.000 ns at the slow corner
    final: worst hold slack 0.050 ns, TNS 0.000 ns at the fast corner
    final: clock-pin slew at most 0.245 ns
    final: taps at slow u_partition_0 2.027, u_partition_1 2.031, u_partition_2 2.036, u_partition_3 2.033, mean 2.032 ns, spread 0.009 ns (limit 0.15)
    final: at slow, top mean minus partition mean +0.098 ns
    final: at slow, skew across both levels 0.651 ns (limit 0.70), insertion delay 5.133 ns (limit 6.00)

The ECO's third round was stopped while it routed, to give the sign-off of
this final top its cores. The top's registers came out 0.098 ns later on
average than the partitions' after routing (0.044 ns earlier at the tree),
which took the skew across both levels from 0.507 ns at the tree to 0.651 ns
(finding 7 aims at 0.55 ns). The ECO's edit of late leaves shortened five
balancing cells; it reads the leaves later than 0.63 ns past the partitions'
earliest register, and the figure says that more leaves need it.
runs/hcm_final.png is this final top.

The sign-off of this final top (``signoff run signoff/hcm.toml -j 12`` in
that copy, without ``--record``) ended::

    SIGNOFF FAIL hcm (not signed off): 24 passed; failed: routing, lvs, parasitics, slack, record; open: antenna, electrical; not applicable: frozen, rebuilt, faults

with setup +0.074 ns and hold +0.046 ns (``setup_slack_ns``,
``hold_slack_ns``), cell area 354,330 um2 and 76.8 mW, DRC and the levels
check passing. Among its items::

    PASS  lock, design, size, structure, grid, equiv, placement, crossings, bench, corners,
          macros, coverage, clocks, constrained, exceptions, sdc, gatesim, power, ir, mutants, rtl
    OPEN  antenna      0 of 1 items passed
    OPEN  electrical   17 of 19 items passed
          slew/func/ss_100C_1v60: 4 pins over; worst u_bitmap_y.u_macro/din0[19] 0.9101 ns (at most 0.75),
          u_partition_0/window_data[212] 0.8136 ns (at most 0.75)
    FAIL  slack        45 of 46 items passed
          pending/*: nothing fails under the pending row hcm:slack: remove the row
    FAIL  parasitics   0 of 3 items passed
          6 of 36762 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  routing      5 of 6 items passed
          opens: 6 of 36787 signal nets open: net17032 (...entry[0].offset[0]$_DFFE_PN0P_/RESET_B ...
    FAIL  lvs          11 of 12 items passed
          opens: 6 opens: net17805 is in 2 pieces, the smallest with
          u_merger.u_close_queue.write_pointer_delayed[1]$_DFF_PN0_/D ...

So setup and hold pass in every mode and corner of the sign-off (the top's
slack item fails only on its pending row, which has nothing left to hold),
and four pins break the slew limit. The record item fails on one figure
against runs/signoff.csv (``excepted_endpoints: 1764, recorded as 1772``),
since the run was not recorded. The six open nets are the nets of the
flop that the antenna round had moved (its ``D``, ``Q``, ``SCD``, ``SCE``
and ``RESET_B`` nets): the router, given the moved cell, reported no marker
and kept the nets' old wires, which no longer reach the pins. The move is
therefore taken out of the flow again (a round that stops on DRT-1231 fails,
as before), and the pin without an access point is open for the next build,
whose placement is the same.

Open after run R8
-----------------

- The top: its final database (from the ECO's first round) has six open
  nets at the moved flop and four slew pins, and was not recorded as a
  sign-off run; no own checks. The DRT-1231 stop at that flop's reset pin
  needs a fix that reconnects what it moves (or a placement that gives the
  pin access) before the next build's antenna round.
- The next build of the top starts at global routing (commit 0d4dc23), at 8
  threads: the repair after the diodes should leave the ECO far fewer nets
  than the 328 of this run, whose first round took 1 h 16 min to route.
- Finding 7: skew across both levels 0.507 ns at slow at the clock tree
  (estimate); not measured on a finished top.
- Finding 12: answered in run R7, not changed.
- ``flow/hcm_partition/backend.tcl`` still names one antenna round, which
  the stage's own file overrides with three.
- The duplicates of ``flow/hcm/tree.tcl`` in ``flow/lib/levels.tcl``
  (``balance_leaves_to_target`` beside ``balance_to_target``) remain.
- Runs R7 and R8 were made stage by stage; no clean ``make signoff`` has
  been run.
