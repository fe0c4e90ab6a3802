Run R16: antennas across the partition edge (not finished)
==========================================================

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
does not show that metal. Run R16 changes the abstract and the partition, and
had not laid out the top again when this record was written. Timing is at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold).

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
- The mend stage's named npc.2 pair belonged to run R14's layout; its list is
  now empty.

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
and the ECO too; the antenna rounds were started again from the routed
database and had not ended when this record was written.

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
(run R14: 80); the antenna rounds had not ended when this record was written.
This top was routed on the globally routed partition's views, and the
partition without its input diodes: it is a look at the top's own antennas,
not a layout to keep.

A check of the GDS
------------------

Sign-off reads the partitions and the SRAMs through their abstracts, so a
check that reads the top's GDS with their metal and gates is needed. As a
trial in a scratch folder, Magic's ``antennacheck`` (extraction with the
kit's Magic rules, ``antenna m1,m2,m3 sidewall 400 2200 400``) read run R14's
partition GDS in 12 minutes and printed no fault, but its feedback was not
saved, so that run shows nothing either way. On a copy with a 3 mm met2 wire
added to the pin of ``high_in[20]`` it saved 91 antenna errors (22 on met2,
69 on met3) and one "could not determine device boundary"; whether the met3
errors stand in the unchanged GDS too was not run. No such check is in the
project yet.

Not done
--------

Neither level was laid out to the end with the diodes in this record, so
there is no sign-off of the change, no new layout picture, and the ten nets
above have not been measured again; no check of the project reads the top's
GDS with the partitions' and SRAMs' own metal. The top keeps its repair margin of 30% at global routing, and
none after detailed routing.
