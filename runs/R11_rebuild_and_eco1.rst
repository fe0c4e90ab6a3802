Run R11: release 1.0 rebuilt, and the first run of ECO 1
========================================================

Release 1.0 rebuilt (run R11)
-----------------------------

The build folder was empty at the start, so release 1.0 was built again from
its committed files: ``make -j2 final-top route-partition THREADS=8`` at
commit d486178, whose flow, constraints and RTL are release 1.0's (98b4211).
The top's final stage ran with the report of e47f646, which adds one line and
changes no file that the stage writes. Stage times (s) under a shared
machine:

.. list-table::
   :header-rows: 1

   * - level
     - synth
     - place
     - cts
     - global route
     - detailed route
     - antennas
     - ECO
     - final
   * - hcm_partition
     - 16
     - 83
     - 62
     - 90
     - 2,812
     - 885
     - 1,756
     - 69
   * - hcm
     - 32
     - 330
     - 149
     - 248
     - 1,608
     - 1,087
     - 3,749
     - 118

Both levels came out as in run R10. The pictures ``6_final.png`` of both
levels and ``3_place.png`` of the top are byte-identical to the committed
ones, and every figure below equals run R10's:

::

    final: clock clk at slow, 3556 registers, latency min 2.781 max 3.287 mean 3.001 ns, skew 0.507 ns
    final: worst setup slack 0.429 ns, TNS 0.000 ns at the slow corner
    final: 138 hold cells, 1381 um2, 0.65% of 212058 um2 of cells (limit 8.0%)
    final: worst setup slack 0.360 ns, TNS 0.000 ns at the slow corner        (top)
    final: at slow, skew across both levels 0.524 ns (limit 0.70), insertion delay 5.025 ns (limit 6.00)
    final: rows 1747861 um2, 36119 logic cells of 347979 um2 without fill, tap and diode cells, density 19.9%

The last line is new. The top's final stage used to print ``utilization
100.0%``, because the layout is filled by then; it now leaves out fill, tap
and diode cells. The density is low because the rows cover the whole core
around the partitions and the macros.

Sign-off S11 (``signoff run ... --record`` on each level, 3 and 4 cores)
gave ``SIGNOFF PASS hcm_partition: 27 passed`` and ``SIGNOFF PASS hcm: 30
passed``, with setup +0.432 and +0.352 ns and hold +0.020 and +0.066 ns;
runs/signoff.csv came out unchanged. ``make own-checks`` passed with run R10's
figures: taps 0.017 ns at slow and 0.007 ns at fast, skew across both levels
0.542 and 0.156 ns, insertion delay 5.111 ns midway (5.366 ns late), hold
cells 0.65% and 0.22%, channels 40.0 um. ``make handoff`` was not run.

The scan shift simulation now runs on the final netlists
(``make sim-scan-final``): the partition shifts 4 chains of 889 flops and the
top 8 chains (2,701, 2,700, 2,701, 2,701, 2,701, 2,700 and 2,701 on ``clk``,
63 on ``pclk``), as the placed databases do. The simulation gives every flop
1 ns of clock-to-output delay. Without it the final partition netlist shifted
chains 0, 1 and 3 out after 864, 888 and 884 cycles, because the zero-delay
simulation of the clock tree lets some flops take their neighbour's new value.
Hold on the shift paths is judged by the timing checks, not by this
simulation.

ECO 1: the point charge cut
---------------------------

The change (register map revision 2) is specified in the specification
(Points, Merger, APB bridge and registers) and the interface description
(Where requests meet). Release 1.0's RTL, model, testbench and cases stay as
they are. ``make eco1-source`` copies them to ``build/hcm_eco1/source`` and
applies ``eco/charge_cut_rtl.patch``, ``eco/charge_cut_model.patch`` and
``eco/charge_cut_bench.patch``.

On the patched copy, ``signoff run signoff/hcm_eco1.toml --only
lock,design,bench,coverage,mutants`` passes: 12 of 12 runs, 8.000 cycles per
slice (also with 15 of 32 points cut and with whole slices cut), coverage 100%
of lines and 99.2% of branches, mutants 29 of 30 and 19 of 20 in control logic.
Two mutants survive:

- ``u_merger.spare_point_valid`` never reset. The flop clears itself at the
  first clock edge inside a reset, and a reset lasts at least 200 ns with the
  clock running, so no port shows it.
- ``u_partition_1.u_row_group.high_copy_valid`` stuck at 1, release 1.0's
  logic. At the top the neighbouring row always arrives before the copy is
  taken; the lone-partition run passes with it too.

Faults put into scratch copies of the patched RTL were each caught by the new
runs: the comparison made ``<=``, sent points counted as cut, cuts counted only
while ``point_ready`` is high, the threshold 16 cycles late, ``CHARGE_MIN`` not
cleared by ``rst_n``, 0x038 unmapped, and a 12-cycle stall after each cut. A
cut strobe raised while the point waits was not caught, and changes nothing at
the ports. Not tested: ``POINTS_CUT`` wrapping, a threshold change while a cut
point waits behind a full output stage, and ``presetn`` against a
``CHARGE_MIN`` write in flight; the mid-traffic write is checked with one
cycle of margin. With three crossings per slice the bench measured 8.8 to 9.1
cycles per slice with and without cuts; the workload has one crossing per
slice, and the sweep across the sector (8.323) has no goal. The four-state
reset simulation passes on the patched RTL (``make sim-reset-eco1``).

The ECO stage compares the release's synthesis with the patched RTL's
synthesis (``eco/cone_changes.py``), registers matched by name, with Yosys's
equivalence passes on the 3,271 endpoints that differ in structure:

::

    cone_changes: 13364 endpoints unchanged, 163 changed
    cone_changes: 1359 cells in the cones of the changed and new endpoints; 1194 of them are new, the rest stay on 153 nets of the old netlist; 715 old cells lose every load
    cone_changes: changed registers 163, changed output ports 0, new registers 56, removed registers 0

The changed registers are ``point_data``, ``point_valid``,
``u_merger.spare_point``, ``u_merger.spare_point_valid``,
``u_apb_bridge.answer_rdata`` and ``answer_slverr``; the new ones are
``charge_min`` (16), ``u_registers.points_cut`` (32), ``count_point_cut`` and
seven bits of ``register_wdata``, which release 1.0's synthesis had dropped as
unread. ``make eco1-diff-bad`` checks that the comparison finds one register
whose next state is inverted in a copy of the new netlist.

The first run on release 1.0's routed top (``build/hcm/6_final.odb``) began at
19:00 UTC. Its netlist patch and placement:

::

    eco1: 56 flops and 1194 cone cells created, 219 D pins connected
    eco1: swept 781 cells and 774 nets left without a load
    eco1: scan, 49 new flops on clk stitched between u_merger.u_divider.triple\[0\]\[12\]$_DFFE_PN_ and u_merger.u_divider.divisor\[1\]\[11\]$_DFFE_PN_
    eco1: scan, 7 new flops on pclk stitched between register_wdata\[8\]$_DFFE_PP_ and register_wdata\[5\]$_DFFE_PP_
    eco1: after the repair, worst setup 0.360 ns (TNS 0.000) at slow, worst hold 0.077 ns (TNS 0.000) at fast
    eco1: release cells moved 0, resized 0, removed 781 besides 9537 fill cells
    eco1: 2479 nets to route again, 35424 keep their guides and wires

The slacks after the repair are those of the placement estimate for the new
nets. The first attempt of this run stopped at once, because the start's SPEF
names the 781 swept cells and the stage's log check reads those warnings as a
constraint that names nothing; it was run again. Detailed routing of the 2,479
nets left 41,146 violations after its first pass, 21,560 after its second and
18,726 after its third, and was still running when this record was written. On a trial from the top's database
before its timing ECO (``5_route.odb``), the router stopped on DRT-1231 at
``u_registers.points_sent[2]/RESET_B``, a release cell whose reset net the new
flops join, and its second try, in a session of its own with that cell's
nets destroyed, went on from 42,384 violations to 20,764 after two passes.

The ``[frozen]`` table of ``signoff/hcm_eco1.toml`` keeps the ports, pins,
pin order, outline, placement and clock trees of release 1.0's top, with the
774 release cells that the patch swept and the 56 new clock sinks under
``except``. Fill cells are not counted by the check; the 7 antenna diodes
removed with the swept nets are not listed either. The ECO's goals are
``cells_moved`` 0, ``cells_added`` at most 2,500 (the 1,250 cells of the cones
and flops, doubled for the repair's buffers) and ``nets_rerouted`` at most
8,000 (twice the 4,075 of the patch stage). They were set after the patch
stage had run, not before the ECO, from the comparison's cell count and that
stage's count of nets. On the patch stage's database, ``signoff run --only
frozen,goals`` passed all 7 frozen items and these three goals::

    cells_added 1802, cells_removed 774, cells_resized 0, cells_moved 0, nets_rerouted 4075

Not done in this run: the ECO's routing, timing rounds, antenna rounds and
final files; the sign-off of ``hcm_eco1``; the own checks, hand-off views and
scan simulation of the ECO's top; a ``make signoff`` from a clean checkout.
Release 1.1 is not made.

CI dry run: ``.ci/run`` on a clean clone of dbf0038 passed in 884 s at 4
threads on a shared machine, with the ECO's bench, coverage and mutants
(``SIGNOFF PARTIAL hcm_eco1``, 5 passed) and its reset simulations.
