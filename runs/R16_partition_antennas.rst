Run R16: antennas across the partition edge
===========================================

Run R15's top passed sign-off S15, but its GDS, read with the metal and gates
inside the partitions and the SRAMs, breaks the antenna rule on ten nets
(the side area of one metal over the gate area, against the technology LEF's
limit of 400; a driver or diode counts only from the metal that joins it):

==============================  =====================  =====  =====
gate                            net                    layer  ratio
==============================  =====================  =====  =====
``u_partition_1/window_data[193]``  ``net15349``       met3   537
``u_partition_3/window_data[336]``  ``net15066``       met3   519
``u_partition_1/high_in[20]``   ``link_down_2[20]``    met2   514
``u_partition_0/high_in[20]``   ``link_down_1[20]``    met2   514
``u_partition_2/high_in[20]``   ``link_down_3[20]``    met2   512
``u_partition_3/window_data[349]``  ``net15083``       met3   508
``u_partition_1/high_in[23]``   ``link_down_2[23]``    met2   485
``u_partition_0/high_in[23]``   ``link_down_1[23]``    met2   485
``u_partition_2/high_in[23]``   ``link_down_3[23]``    met2   483
``u_partition_2/window_data[261]``  ``net15910``       met3   472
==============================  =====================  =====  =====

``check_antennas`` and sign-off read the partition through its abstract, which
does not show that metal. Run R16 changes the abstract and the partition, lays
both levels out to GDS again, and measures the GDS with a check of its own.
Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold).

The cause
---------

The abstract (``scripts/sram_views.py``) gave each partition pin the gate and
diffusion areas of the cells on its net inside the partition. On an input the
top then counted only its own metal against the partition's gate, though the
partition's metal joins the pin to that gate first. On run R14's routed
partition (the same layout as run R16's below until global routing), a
scratch measurement of each input's net, summed over the whole net on each
layer and so an upper bound on what joins the gate, found:

- 76 of the 714 inputs with a diode on their net inside, 638 without;
- of those 638, 89 whose net carries more than 200 times its gate area in
  side area on one layer, and 40 more than 280 (the top's repair keeps a
  margin of 30%, so it lets its own metal reach 280);
- ``window_data[193]``: its port buffer (``buf_4``, 0.2475 um2 of gate)
  stands 72 um from the pin, with 47 um of met3 between them (304 times the
  gate area on met3 alone); ``window_data[349]`` 370, ``window_data[336]``
  281, ``high_in[20]`` 233 and ``high_in[23]`` 184 (met2, to a
  ``dlygate4sd3_1`` of 0.126 um2).

The links to ``high_in`` cross their 40 um channel as straight met2 wires, so
the top adds about 30 um2 of met2 side area to each.

The mend
--------

- The partition's global-route stage (``flow/lib/global_route.tcl``) puts a
  diode (``sky130_fd_sc_hd__diode_2``) beside each input pin inside the
  partition, in the row nearest the pin, held in place, before any route; the
  legalizer moves the placed cells aside. A diode joined to the pin a few
  microns away counts for the pin's layer and every layer above it, against
  the top's metal and the partition's together.
- The abstract gives each input the gate area of the partition's cells on its
  net (the kit's diode, whose pin carries a gate area, is not counted) and no
  pin a diffusion area, since the partition's drivers and diodes join their
  pins through its own metal; an input whose net reaches no gate keeps the
  stub of 0.06 um2. The SRAM copies keep the stub on every input, as before.
- The top's floorplan and placement stay run R14's, so the mend stage's named
  npc.2 pair (``_36960_`` and ``_36799_``) abuts here as it did there. Commit
  5ee7187 had emptied that list; sign-off of the top built with the empty list
  found npc.2 at (994.60, 368.32) um between the two cells, and commit cf9e2dd
  names the pair again.

Trials that were not kept
-------------------------

All on the top at ``TOP_VIEWS=early`` (the globally routed partition's views),
from the placed top of each trial's floorplan:

- The stub gate area (0.06 um2) on every partition input and no diffusion:
  global routing found 1,686 nets over the rules, and the diode repair put in
  8,114, then 5,088, then 3,998 diodes without converging. Long met4 and met5
  routes into the window inputs need dozens of diodes each against the stub.
  Stopped.
- A row along each link face in the channels, 3 um from the face, with a
  held diode beside each link input (the halos leave no row there). With
  free sites in the rows, placement legalized the west edge's long-wire
  buffers into them (the floorplan check failed on 56 cells); an exclusive
  region over them stopped global placement (GPL-0304, a region without a
  movable cell); with well taps cutting every free run to two sites, placement
  had to legalize those buffers up to 1,600 sites away and its worst setup
  slack fell from -0.64 to -2.18 ns. With real gate areas and no diffusion in
  the abstract, that top's global routing ended with 12 nets over the rules
  after five diode rounds (4,157 diodes), setup -0.089 ns and hold +0.055 ns,
  without overflow. The diodes beside the pins inside the partition do the
  rows' work for every input, so the rows are not kept.

The partition
-------------

The partition was first rebuilt into an empty build folder from commit
c4cd47c's files at ``THREADS=8`` (sharing the machine with the top's trials):
its final figures equal run R14's (setup +0.429 ns, hold +0.031 ns, 138 hold
cells, 219,215 um2, 51.0%). With the diodes, from the same clock-tree
database: 714 diodes, the furthest 8.44 um from its pin's centre; global
routing without overflow, setup -0.009 ns and hold +0.056 ns after the repair,
9 nets over the antenna rules. Detailed routing then ended with no marker
and 82 nets over the antenna rules (run R14: 67). The first antenna round
stopped on DPL-0033: the padding of zero that the global-route stage gives
the held diodes is not kept in the database, and the round's padding of one
site on every cell failed the placement check on the diodes and their
neighbours. Commit f0e6eb3 gives the diodes no padding in the antenna rounds
and the ECO too. From the routed database, with the files of commit fd14baa
(``make route-partition THREADS=8``, the stages after detailed routing):

- antenna rounds: 82 nets, 106 diodes, 8 nets left; then 8 nets, 11 diodes,
  none left; no marker (3,607 s; the first round's detailed routing ended its
  stubborn passes at 0 markers after holding at 77);
- ECO: two rounds (10 cells, then 1), no marker, 7 nets over the antenna rules
  before its antenna round, none after it (9 diodes; 5,225 s, sharing the
  machine with the top's antenna rounds, of which its first detailed route,
  of 30 nets, took 20 passes from 4,608 markers);
- final stage: setup +0.226 ns at slow, hold +0.037 ns at fast, 136 hold
  cells (1,356 um2, 0.63% of 213,719 um2 of cells), 51.4% utilization,
  skew 0.463 ns at slow and 0.137 ns at fast (112 s).

The routed views' mean clock latency is 2.661 ns at slow and 0.964 ns at
fast, against 2.558 ns and 0.923 ns in the globally routed partition's views
that the top's tree was balanced to (below).

``make gds-antennas`` on the partition's GDS: no net over the limit; the
highest ratios are 390.1 (met1), 392.4 (met2) and 399.0 (met3) against 400,
and 1,875.8 against 2,778.2 on met4, on nets inside the partition (256 s).

Sign-off S16 of the partition (``signoff run signoff/hcm_partition.toml -j 5
--record``, 957 s)::

    SIGNOFF PASS hcm_partition: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

with setup +0.230 ns at ss_100C_1v60 and hold +0.030 ns, 213,719 um2 of
cells and 2.90 mW. It was run again on the rebuild below, with the same
result and figures (674 s).

The top
-------

The top's floorplan and placement are commit c4cd47c's, and its placement
equals run R14's (setup -0.731 ns with ideal clocks). On the globally routed
partition's views (``TOP_VIEWS=early``), with the new abstract: after the
tree, setup +0.129 ns and hold +0.080 ns; global routing without overflow;
the diode repair found 1,206 nets over the rules and put in 3,125, 879, 334,
124 and 39 diodes in five rounds (4,501), leaving 9 nets over the rules;
after the repair that follows, 18 pins over their slew limit, setup
-0.026 ns (the stage's floor is -0.1 ns) and hold +0.049 ns; skew across both
levels 0.342 ns at slow. Run R14's global route, on the old abstract, ended
with 11 nets over the rules and 9 slew pins. Detailed routing (5,419 s,
sharing the machine) ended with no marker and 92 nets over the antenna rules
(run R14: 80). These stages read the globally routed partition's views of
the partition with its input diodes, whose abstract (pins, obstructions,
gate areas) is that of the routed partition, so this top is kept. With the
files of commit fd14baa, in a second checkout whose partition folder was the
one above (``make final-top TOP_VIEWS=early THREADS=8``; the ECO, the mend and
the final stage read the routed partition's views whatever ``TOP_VIEWS`` is):

- antenna rounds: 92 nets, 123 diodes, 3 left; 3 nets, 23 diodes, 1 left;
  1 net, 11 diodes, none left; no marker (2,571 s, sharing the machine with
  the partition's ECO);
- ECO, on the routed partition's views: worst setup -0.135 ns and hold
  +0.006 ns before it; one round of 5 cells and 11 nets, no marker, then
  setup +0.072 ns and hold +0.030 ns; 4 nets over the antenna rules, none
  after its antenna rounds (1,507 s);
- mend: 13 clock pins of ``clknet_3_1_0_pclk_registers`` at 0.706 ns, over
  the stage's 0.70 ns, and one repeater for them; no cell pair to space; hold
  +0.032 ns; one antenna net and one diode (1,019 s);
- final stage: setup +0.072 ns at slow, hold +0.032 ns at fast; taps spread
  by 0.009 ns at slow and 0.003 ns at fast; skew across both levels 0.549 ns
  at slow and 0.171 ns at fast, insertion delay 5.060 ns and 1.835 ns; 46
  hold cells (458 um2, 0.13% of 359,282 um2 of cells); 36,096 logic cells,
  347,611 um2, 19.9% without fill, tap and diode cells (189 s).

The top's tree was balanced to the globally routed partition's clock latency,
0.103 ns (slow) and 0.041 ns (fast) below the routed partition's mean; the
final stage's figures above use the routed views, and the top's mean
register latency stands 0.091 ns (slow) and 0.038 ns (fast) before the
partitions'. A top built with ``TOP_VIEWS=routed`` (``make``'s default) from
the same files was not run in this record.

Both levels from an empty build folder
--------------------------------------

Both levels were then built again into an empty build folder from the files
of commit 8fbed66 (the mend's pair named again, commit cf9e2dd), at
``THREADS=8``, with ``make``: ``make views-partition``, then ``make
views-early-partition route-partition`` beside ``make place-top`` and ``make
route-top TOP_VIEWS=early``, then ``make final-top TOP_VIEWS=early``. Stage
times (s), the two levels sharing the machine from the clock trees on, and
with a third build of commit c4cd47c at a lower priority from the partitions'
detailed routing on:

==========================  ===============  ===============
stage                       partition        top
==========================  ===============  ===============
synthesis                   15               27
floorplan                   2                9
placement                   67               349
clock tree                  55               137
global routing              92               250
detailed routing            3,658            3,224
antenna rounds              2,382            1,496
ECO                         3,292            853
mend                                         568
final stage                 65               98
==========================  ===============  ===============

Every figure that the stages print equals those above: the partition's 714
diodes (at most 8.44 um from the pin's centre), its antenna rounds (82 nets,
106 diodes, 8 left; 8 nets, 11 diodes, none left), its ECO (7 nets, 9
diodes) and its final figures (setup +0.226 ns, hold +0.037 ns, 136 hold
cells, 213,719 um2, 51.4%); the top's global route (setup -0.026 ns, hold
+0.049 ns, 9 nets over the rules), antenna rounds (92, 3 and 1 nets, 157
diodes), ECO (setup +0.072 ns) and final figures (setup +0.072 ns, hold
+0.032 ns, 46 hold cells, 359,282 um2 of cells). The mend put the same
repeater on ``clknet_3_1_0_pclk_registers`` (13 pins at 0.706 ns before it,
none over 0.70 ns after) and now also moved ``_36960_`` to (992.22, 367.20)
um, 0.46 um from ``_36799_``. Both final layout pictures (``hcm_final.png``,
``hcm_partition_final.png``) and both placement pictures are byte-identical
to those of the stage-by-stage layout above.

A check of the GDS
------------------

Sign-off reads the partitions and the SRAMs through their abstracts, so a
check that reads the top's GDS with their metal and gates is needed.

A trial of Magic's ``antennacheck`` in a scratch folder (extraction with the
kit's Magic rules) read run R14's partition GDS in 12 minutes, but its
feedback was not saved, so that run shows nothing either way. On a copy with a
3 mm met2 wire added to the pin of ``high_in[20]`` it saved 91 antenna errors
(22 on met2, 69 on met3). At 53,000 gates in 12 minutes, the top's GDS with
four partitions and seven SRAMs would take hours, so it is not the project's
check.

The project's check is ``scripts/gds_antennas.py`` (commit fd14baa), on
KLayout's hierarchical netlist extraction: for each of met1 to met5 it forms
the nets from that metal and the layers below it only, so that a gate, driver
or diode counts for a metal only where that metal or a lower one joins it, and
it holds the metal's side area (perimeter times the technology LEF's
``THICKNESS``) over the net's gate area (poly over diffusion) to the LEF's
``ANTENNADIFFSIDEAREARATIO``, read at the net's source and drain diffusion.
The metal is summed over the whole net on that layer, an upper bound of each
piece's ratio. li1 and the cut layers are not checked. What it found, in
scratch runs:

- run R14's partition GDS alone: no net over the limit (203 s);
- the same with a 3 mm met2 wire from ``high_in[20]``: ``high_in[20]`` on met2
  at 16,906 against 400 (``make gds-antennas-bad`` builds and checks this copy
  from the partition's current GDS: on this run's partition, whose diode
  beside the pin raises the limit, 16,802.1 against 2,773.9; the target first
  required a limit of 400 in its failure line and so failed on this copy,
  and now requires any limit);
- run R14's partition GDS placed in a cell of its own with a straight 40 um
  met2 wire drawn from ``high_in[20]``, as the link crosses its channel:
  ``high_in[20]`` on met2 at 463.6 against 400 (the figure measured on commit
  c4cd47c's top was 514, with the top's wire as routed);
- both SRAM GDS alone: no net over the limit (40 s each);
- this run's top at detailed routing (below), streamed with run R14's partition
  GDS (no input diodes), in 677 s: 105 nets over the limit, 49 of them on nets
  into a partition's inputs (34 to ``window_data``, 15 links between
  partitions), up to 2,189 on met4 and
  2,074 on met3 (this top had not yet had its antenna rounds, and check_antennas
  found 92 nets on it). On the top's own net ``clk`` it gave 2,228.0 on met5,
  as ``check_antennas -net clk`` gave 2,228.03 on the same database.

``make gds-antennas`` runs it on both levels' final GDS, and ``make
gds-antennas-cases`` (in CI) on four generated cases of a gate inside a block
and the top's wire to its pin.

The final GDS
-------------

``make gds-antennas`` (``OWN_THREADS=1``) on the rebuild's final GDS: no net
over the limit on either level. The partition: 390.1 (met1), 392.4 (met2),
399.0 (met3) against 400, 1,875.8 against 2,778.2 (met4), 7,670 nets above a
tenth of their limit listed (140 s). The top, read through the four
partitions and the seven SRAMs (547 s):

=====  ===========================  ================================
metal  highest ratio (limit)        net
=====  ===========================  ================================
met1   399.8 (400.0)                a net of the top
met2   396.6 (400.0)                a net of the top
met3   399.0 (400.0)                a net inside a partition
met4   379.5 (400.0)                a net of the top
met5   9,949.6 (11,600.0)           a net of the top
=====  ===========================  ================================

and the ten nets of run R15's faults, each now joined to the partition's
input diode on met1 or met2 (gate and diffusion as the check read them):

==================================  =====  ========  ========  =========  ===============
gate                                layer  run R15   now       limit now  diffusion (um2)
==================================  =====  ========  ========  =========  ===============
``u_partition_1/window_data[193]``  met3   537       592.0     3,130.3    1.3257
``u_partition_3/window_data[336]``  met3   519       437.8     3,295.5    1.7388
``u_partition_1/high_in[20]``       met2   514       642.1     3,130.3    1.3257
``u_partition_0/high_in[20]``       met2   514       642.1     3,130.3    1.3257
``u_partition_2/high_in[20]``       met2   512       642.1     3,130.3    1.3257
``u_partition_3/window_data[349]``  met3   508       571.5     3,130.3    1.3257
``u_partition_1/high_in[23]``       met2   485       485.8     3,130.3    1.3257
``u_partition_0/high_in[23]``       met2   485       485.8     3,130.3    1.3257
``u_partition_2/high_in[23]``       met2   483       485.8     3,130.3    1.3257
``u_partition_2/window_data[261]``  met3   472       1,621.2   2,947.8    0.8694
==================================  =====  ========  ========  =========  ===============

The gate areas are those of the port buffers and hold cells (0.2475 um2 on
the window inputs, 0.126 um2 on ``high_in``). Both levels were routed again,
and the check sums the whole net on each layer, so the ratios stand near or
above run R15's (``window_data[261]`` from 472 to 1,621.2; its routes
were not compared); what brings them under the rule is the diode's
diffusion, which raises the limit to about 3,000.

Sign-off S16 of the top
-----------------------

``signoff run signoff/hcm.toml -j 6 --record`` on the rebuild (853 s)::

    SIGNOFF PASS hcm: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.067 ns at ss_100C_1v60 (``u_bitmap_y`` read data to
``u_scatter.u_charge.capture_repeated``, an estimate on the SRAM's
typical-only view) and hold +0.027 ns at ff_n40C_1v95 (``hit_data[10]`` to
``u_scatter.u_skid.spare_data[10]``), DRC and LVS clean, no net over the
antenna rules, clock-pin slew 129.6 ps at typical, IR drop 0.274% (an
estimate), 76.9 mW, coverage 100% of lines and 99.2% of branches, mutants 29
of 30 and 19 of 20 (survivors: ``high_copy_valid`` stuck at 1 in
``hcm_row_group``, and ``spare_point_valid`` never reset in ``hcm_merger``,
as in sign-off S15). runs/signoff.csv holds both levels' figures of this
sign-off, and the worst paths are in ``hcm_worst_setup.txt``,
``hcm_worst_hold.txt``, ``hcm_partition_worst_setup.txt`` and
``hcm_partition_worst_hold.txt``. An earlier sign-off of the top built with
the mend's list empty failed on that single npc.2 fault and passed the rest.

Own checks
----------

``make own-checks`` on the rebuild's final databases, netlists and
extraction (``OWN_THREADS=4``, one run of the whole target) passed: flat timing +0.072 ns setup at slow and +0.032 ns hold
at fast in mode func, shift setup +16.487 ns at slow and hold +0.032 ns at
fast; taps spread by 0.009 ns at slow and 0.003 ns at fast; insertion delay
5.146 ns midway at slow (5.403 ns late) and 1.845 ns at fast; skew across
both levels 0.635 ns at slow and 0.181 ns at fast, against 0.70 (the final
stage's figure, from the partition's views, is 0.549 ns); hold cells 0.13%
of the top's cell area and 0.63% of the partition's; partition utilization
51.4% and channels of 40 um; the GDS check above. Each bad case failed as it
must.

Not done
--------

- The check was not run on run R15's top GDS, as a test before the mend:
  that layout was not in this checkout's build folder, and a build of commit
  c4cd47c into a folder of its own, started beside the rebuild, had not
  reached the top's GDS when this record was written. The check's
  calibration on that fault rests on the trials above (463.6 on a drawn
  40 um link against the 514 measured on run R15's top).
- The top was built with ``TOP_VIEWS=early``; a top balanced to the routed
  partition's views (``make``'s default) was not built from these files, so
  a plain ``make signoff`` would lay out a top other than this one. One
  ``make signoff`` from a clean checkout was not run.
- The GDS check reads met1 to met5 only: li1 and the cut layers are not
  checked, and the metal is summed over the whole net on each layer rather
  than held piece by piece.
- Sign-off's antenna check still reads the partitions and the SRAMs through
  their abstracts; only the project's GDS check reads their metal.
- The top keeps its repair margin of 30% at global routing, and none after
  detailed routing.
