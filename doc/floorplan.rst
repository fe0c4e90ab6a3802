Torbernite-HCM floorplan, clocking and power
============================================

Torbernite-HCM is a rectangle with its northeast corner notched for the
hit-finder block. The four partitions stand in a column along the west edge,
a hub strip of top-level logic runs beside them over the full height, and the
SRAM macros sit east of the hub and under the notch. The floorplan follows
the data flow. Hits enter at the notch, the scatter writes the macros, the
scan reads them into the slice register in the hub, the window buses run west
to the partitions, and the merger at the south end of the hub sends the points
out of the south edge. The sizes are derived in Torbernite-HCM budgets
(Partition size and Outline).

Outline and regions
-------------------

The outline is 2,430 by 2,600 um, drawn as a polygon in
``initialize_floorplan``, with the notch taking 35% of the width and 40% of
the height (850.5 by 1,040 um). Each partition is 734.16 by 603.84 um.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - placement
   * - partitions
     - ``u_partition_0`` to ``u_partition_3`` in a column along the west edge,
       in wire order from south to north, with channels of 40 um between
       them. All are placed R0. None is mirrored, so every link runs straight
       across its channel.
   * - hub strip
     - 299.64 um wide, east of the partition column over the full height.
       It holds the slice register in global wire order from south to north,
       the scan unit, the clear engine and the widening logic, with the merger
       at its south end next to the point pins.
   * - bitmap macros
     - U, V and Y in a column east of the hub, centred on the slice register
   * - charge macros
     - one below the bitmap column, and three in a second column under the
       notch, next to the merger
   * - scatter
     - at the notch's inner corner, next to the hit pins

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - instances
     - macro
     - orientation
   * - bitmap U, V, Y
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - north edge, with the port 1 address, clock and read data, toward the
       middle of the column, where the middle of the slice register sits. The
       lower two are R0 and the upper one is MX.
   * - charge 0 to 3
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - R0, with port 1 on the north edge toward the scatter

The macros have pins on every face. They are kept 60 um apart, with at least
20 um of routing room beside each face that has pins, so that no port is
buried against the outline or a neighbour. The room is a placement halo.
An SRAM select, address or write-data input whose driver stands more than
100 um away gets a buffer just outside the halo beside its pin, on a short
held net, unless its setup slack at the slow corner is under 1.0 ns there
(flow/hcm/tree.tcl). In run R8, 218 of the macros' 307 such inputs were
driven from more than 150 um away, their nets carried 865 antenna diodes
after routing, and one write-data pin read 0.91 ns of slew. In run R9, 219
pins got their buffer and 14 read-select and write-data pins of
``u_bitmap_u`` and ``u_bitmap_v`` kept their direct drive; 3 of the 235
nets over the antenna rules after detailed routing ended at an SRAM pin.

Two faces are treated differently. The south face of partition 0 and the
north face of partition 3 carry only the outer links: their ``low_in`` and
``high_in`` pins are tied at the top and their ``low_out`` and ``high_out``
pins are unused, so no wire crosses them. Rows under and over these two faces
hold the tie cells of the link inputs beside their pins, behind a soft
blockage that keeps other logic out. Without these rows the tie cells were
legalized at the corners of the hub, up to 526 um from their pins, and their
nets broke the slew limit. The floorplan check accepts tie and tap cells in
the halo of a face whose pins are all tied or unconnected, and nothing else.

The halo of a face spans the face's pins and 20 um beyond them on either
side. The inner faces of the partitions carry their link pins from 258 um
east of the west edge onward, so the channels between partitions keep three
rows along their middle at their west end, ending 20 um short of the first
link pin. They hold the buffers of the west edge's ports, which stand in
those channels; without them the buffers were legalized at the hub, about
780 um from the ports, and the ports' nets broke the slew limit (run R7).
These rows first run east to the hub's rows at their height, so that the
grid's rails join theirs, and are cut back with their taps after the grid is
built; the channel's soft blockage keeps other logic out.

Rows and taps
~~~~~~~~~~~~~

Standard-cell rows fill the hub, the space around the macros and the area
under the notch. Every row carries tap cells
(``sky130_fd_sc_hd__tapvpwrvgnd_1``) at the spacing that the flow's tap step
sets. A gap between macros, or between a macro and the outline, that is too
narrow to hold taps gets no rows at all. The partitions have their own rows
and taps.

Pins
~~~~

.. list-table:: Top
   :header-rows: 1
   :widths: 40 60

   * - pins
     - edge
   * - ``hit_*``
     - the notch's west and south edges, near its inner corner
   * - ``point_*``
     - south edge, below the merger
   * - ``clk``
     - west edge, in the channel between partitions 1 and 2
   * - ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
     - west edge, opposite the channels and the ends of the column, where
       their nets can reach the hub below met5

.. list-table:: Partition
   :header-rows: 1
   :widths: 40 60

   * - pins
     - edge
   * - ``window_*``, ``run_*``, ``clk``, ``rst_n``, ``scan_*``
     - east edge, facing the hub, with ``clk`` at the middle of the edge
   * - ``low_in``, ``low_out``
     - south edge
   * - ``high_in``, ``high_out``
     - north edge

Each ``low_in[p]`` lies exactly below the neighbour's ``high_out[p]``, and each
``low_out[p]`` below the neighbour's ``high_in[p]``. Because every partition
is the same R0 design, the partition's pin placement puts ``high_out[p]`` at
the same x as ``low_in[p]``, and ``high_in[p]`` at the same x as
``low_out[p]``.

The floorplan check (``scripts/check_floorplan``) holds the placed design to
these rules, with the utilization, keep-outs, pin sides, macro orientations,
scan chains and routing layers.

Each input of the partition has an antenna diode (``sky130_fd_sc_hd__diode_2``)
of its own inside the partition, in the row nearest its pin, held in place;
the partition's global-route stage puts them there before any route and
prints how far the furthest stands from its pin. The top brings its wires to a pin that the partition's own metal
joins to a gate, often tens of microns inside. The abstract shows the top
neither that metal nor, since they join their pins through it, the
partition's drivers and diodes: it gives each input the gate area of the
cells on its net and no pin a diffusion area. So the top counts its own metal
against the partition's gate, and the diode beside the pin protects the two
together in the layout. Sign-off reads the partition and the SRAMs through
their abstracts, so ``make gds-antennas`` holds each level's GDS, read through
the partitions' and SRAMs' own metal and gates, to the antenna rule on met1 to
met5; on run R16's layout it found no net over the rule at either level.

Scan chains
~~~~~~~~~~~

The flow stitches the chains after global placement, by where the flops
landed. In the partition, each of the four ``clk`` chains takes a band of
rows and runs from ``scan_in[k]`` to ``scan_out[k]``. At the top, each of the
seven ``clk`` chains takes a band of the top's flops from south to north and
then two or three partition chains, in the order of the partitions' scan pins
from south to north. The flow traces the partition's chain lengths in its
placed database and gives each chain as many top flops as brings it to the
common length. The ``pclk`` chain holds only the top's ``pclk`` flops. A
synchronizer's first stage is always followed by its second stage, so no chain
ends on a first stage.

Each partition chain is entered through a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``) whose ``GATE_N`` is on the ``clk`` net of the
top's flops. The latch holds the bit while ``clk`` is high, which is when the
partition's own clock tree may still be delaying its flops. It stands in the
hub just outside the halo, within 50 um of the partition's scan pin. Where a
chain goes from one partition to the next, the next partition's latch also
serves the one that the chain leaves. The last partition on a chain drives
``scan_out`` directly. Where the last flop of a chain also feeds logic, at
either level, the chain leaves through a buffer of its own
(``sky130_fd_sc_hd__buf_4``) beside the ``scan_out`` pin, so that the load
outside never adds to the logic's paths.

Clock
-----

The top's clock is an H-tree on met4 and met5. It runs from the ``clk`` pin
east through the middle channel to a root in the hub at half the height, then
north and south to two branch points level with the channels between
partitions 0 and 1 and between partitions 2 and 3. From each branch point one
tap runs west to the clock pin of each of its two partitions. Every branch has
the same length and the same buffers. With identical partitions placed R0,
equal lengths put each partition's clock pin at the middle of its east edge.

The top's own registers get a conventional tree from the same root. It is
balanced to the partitions' registers, that is to the tap arrival plus the
partition's own insertion delay from its timing view, and not to the taps.
Its leaves are ``clkbuf_8`` at least; a leaf whose registers read more than
0.19 ns of clock-pin slew at the slow corner gets a stronger driver rather
than one more buffer level, so that every register keeps its depth. The
lockup latches take the clock at its falling edge, which comes earlier
through the buffers than the flops' rising edge, so they hang on a leaf of
their own beside the flops' leaf. Balancing then works leaf by leaf, below
the clock gates as well as on the free tree: each family first gets a common
delay behind its root until its latest leaf reaches the target, then each
earlier leaf a delay cell of its own (flow/hcm/tree.tcl). The target sits
0.06 ns ahead of the partitions' mean (``balance_route_allowance`` in
flow/hcm/backend.tcl), because routing makes the top's tree later than the
placement estimate that the balancing reads: in run R8 the top's registers
moved from 0.044 ns ahead of the partitions' after the tree to 0.145 ns
behind at global routing, and the skew across both levels then rested on the
top's latest registers. In run R9 the allowance took that skew at global
routing from 0.721 ns to 0.553 ns (estimates).
``pclk`` drives only the ``pclk`` side of the APB bridge, through its own small
tree.

Clock gates (``sky130_fd_sc_hd__sdlclkp``) gate the partitions' window, shift
and row registers, the slice register, and the merger's table entries and
cluster sums. Their insertion delay is part of each tree's balance.

Inside the partition, each clock gate drives a subtree of its own, so a
gated register sits behind the gate and about four buffer levels. The tree
builder balances the free registers to them with a chain of seven
``sky130_fd_sc_hd__clkbuf_16`` delay buffers between the ``clk`` pin and the
free registers' tree, about 1.7 ns at the slow corner. The flow then puts a
delay cell in front of each gate whose group arrives more than 0.09 ns before
the latest group. What remains is the partition's own skew, 0.42 ns at the
slow corner in run S4, of which 0.19 ns lies between the gated groups' means
and the rest inside the groups; in run R6 it is 0.504 ns after routing,
against 0.223 ns on the tree's placement estimate, and 0.507 ns in the
release run R10. Most of the difference sits on the trunk of the row group's
tree. The global-route stage's antenna repair moves some of its branch buffers
by a few um, and the trunk is then routed again partly on met1 and met2, so
the row group's 1,280 registers arrive 0.28 ns later than estimated. Fixing the
tree's cells in place before that repair took the routed skew to 0.337 ns in
trial T10, but left the ``scan_mode`` net to the clock gates over its slew
limit, so release 1.0 keeps the tree as it is. The partition's insertion delay, about
2.7 ns, is part of the 6.0 ns budget, and its skew is most of the skew across
both levels.

The partition's abstract covers its whole outline with obstructions on every
layer up to met4, so that it is the same whether written from the placed,
the globally routed or the routed partition. A routing obstruction over the
partition's west margin, to keep its routes inside the core, left the global
router no capacity in the first column of routing cells, and was dropped. The
top's clock
tree is built on the routed partition's timing views, so that it is balanced
to the clock arrivals that sign-off sees.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - item
     - target
     - measured by
   * - insertion delay, ``clk`` pin to any register
     - at most 6.0 ns, about 3.5 ns planned
     - cross-level skew script
   * - tap arrivals
     - within 0.15 ns of each other
     - tap arrival script
   * - skew across both levels
     - at most 0.7 ns
     - cross-level skew script

The project's scripts measure these on the routed design at each corner, and
the flow's reports fill in the figures. Both scripts come with the full routed
run.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - layers
     - grid
   * - top
     - met4 vertical, met5 horizontal
     - straps over the hub and the free areas. Over the partitions and macros
       only met5 runs, joined to their met4 supply pins by macro grids.
   * - partition
     - met1 rails, met4 straps
     - supply pins on met4, the partition's top routing layer

Power enters at the ends of the met5 straps on the outline. These feed points
lie on the west edge over the full height and on the east edge below the
notch. North of the notch's floor the straps reach the outline on the west
edge only, so the notch's edges carry no feed points. The power sources of the
project's sign-off configuration name these points. The static IR-drop
budget of each level and the macro power are derived in Torbernite-HCM
budgets (IR drop).
