Torbernite-HCM budgets
======================

Torbernite-HCM is sized from the cell estimates of its two levels and from the
seven SRAM macros, and is timed at the slow corner. The derivations below give
the main sizes, margins and rates. Figures that the implementation
measures, such as cell counts after synthesis, tap arrivals and hold-buffer
area, are filled in from the flow's reports and are not given here. Every
figure that rests on the macros' typical-only timing is marked as an estimate.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - planned cells
     - specification's limit
     - planned cell area
   * - ``hcm_partition`` (8 wires per cycle)
     - 18,000
     - 36,000
     - about 175,000 um2
   * - ``hcm`` (own logic)
     - 17,000
     - 34,000
     - about 165,000 um2
   * - whole block, four partitions and the top
     - 89,000
     -
     -

The partition's cell area gives an average of about 9.7 um2 per cell, and the
top's area uses the same average. The limits are twice the plan. The first
synthesis replaces both estimates with measured counts, and the partition size
below follows from that count.

Partition size
--------------

The plan set 175,000 um2 of cells, which at the 50% utilization target needs
350,000 um2, and the first core was 593.4 by 593.0 um. The first back end
showed that the clock tree, the hold and long-wire buffers and the repair
bring the partition to 207,300 um2 at global routing, 58.9% of that core. The
core therefore grows east to 694.6 by 593.0 um (1,510 sites by 218 rows,
411,900 um2), which holds 207,300 um2 at 50.3%. With its margins the
partition's outline is 703.8 by 603.8 um. It keeps its height, so that the
column of four keeps the outline's height.

The placed partition is held to 38% to 53% by the floorplan check in CI,
because about ten points are added between placement and the final layout.
The final figure is measured on the routed partition.

Outline
-------

The height follows from the partition column. Four partitions of 603.8 um and
three channels of 40 um take 2,535 um, and the core's margin and the macro
halo at the south end make the outline 2.60 mm high.

The width follows from the strip west of the notch, which must hold a
partition, the hub and the bitmap column. A bitmap macro is 479.78 by
397.5 um, so the strip takes 703.8 + 330 + 20 + 479.8 + 20 = 1,554 um from the
core's west edge, with routing room on both faces of the macro. With the
notch taking 35% of the width and the core's margin of 9.66 um, the outline
must be at least 2,405 um wide, and it is drawn 2,430 um wide. The notch is
2,430 - 1,579.5 = 850.5 um wide and 0.40 x 2.60 = 1.04 mm high.

The charge macros are 455.3 by 446.46 um. Under the notch, a column of three
takes 3 x 446.46 + 2 x 60 = 1,459 um, or 1,499 um with routing room at both
ends, which fits in the 2.60 - 1.04 = 1.56 mm below the notch. The column
stands 150 um east of the bitmap column, because the scatter's write data
pass between the two columns to the bitmaps' far faces, and a 60 um channel
overflowed in global routing. The bitmap column is 3 x 397.5 + 2 x 60 =
1,312.5 um high and centred on the middle of the outline, so its lowest macro
ends 644 um above the south edge. After the 60 um spacing, that leaves 584 um
for the fourth charge macro and its 20 um of room to the edge.

The outline covers 2.43 x 2.60 - 0.8505 x 1.04 = 5.43 mm2.

Window bus
----------

Each window bus runs from the slice register in the hub, through the widening
logic, to the window registers of one partition, in one cycle. The slice
register lies in global wire order from south to north, so its middle (wires
127 and 128) sits at half the height, 1.30 mm. The longest bit runs from there
to the far end of an end partition's east edge, 40 um from the outline's edge.
That is 1.30 - 0.04 = 1.26 mm north to south, and about 0.19 mm across half the
hub to the partition's pins, about 1.45 mm in all. The budget allows 1.5 mm of
buffered wire. Placed timing at the slow corner measures the path.

Read-modify-write loop
----------------------

The scatter reads a bitmap word on port 1 at a rising edge and writes the
modified word on port 0 at the next one. Port 1 gives its data after the
falling edge. All figures in this table are estimates, because they rest on
the macros' typical-only timing.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - time after the rising edge
   * - falling edge of ``clk``
     - 6.25 ns
   * - port 1 clock-to-out, scaled to the slow corner
     - 0.9 ns
   * - read data at the macro's pins
     - 7.15 ns
   * - next rising edge, less the setup uncertainty of 0.4 ns
     - 12.1 ns
   * - left for the merge, the bypass mux, the wires to port 0 and its setup
     - about 5 ns

The macro's typical clock-to-out on port 1 is 0.34 to 0.48 ns over its timing
table. The constraints scale the macros' delays and checks by the
slow-to-typical delay ratio of the kit's standard cells, about 2.1 at mid-table,
with the 5% OCV on top. About 0.4 ns at the loads of this design becomes about
0.9 ns. The charge read-modify-write registers the port-1 byte after a 4:1
macro select, so only that select shares this budget, and its merge and the
wires to port 0 have a full cycle. The scan's reads into the slice register leave the same time for the
wires into the hub.

Links
-----

A neighbour link runs from a flop in one partition, across a 40 um channel, to
a flop in the next, with no logic between them. Its setup is easily met, but its
hold check at the fast corner must cover these terms:

* the spread of the tap arrivals, at most 0.15 ns,
* OCV on the part of the tree that the two partitions do not share, which is
  10% of that part's delay with 5% early on launch and 5% late on capture,
* the difference between the partition's own insertion delays to the
  capturing and the launching flop,
* the hold time of the capturing flop and the hold uncertainty of 50 ps.

The link between partitions 1 and 2 is the worst case, because the two hang on
different branch points and share the tree only up to the root. The data path
is one flop's clock-to-out and 40 um of wire, which can be shorter than the
sum. The fix is made inside the partition, with delay cells on ``low_in`` and
``high_in``. Every instance has the same clock tree, so the third term is read
from the partition's own timing view, and the partition's constraints give
the link inputs a minimum input delay that covers the other terms. Flat hold
timing at the fast corner checks the links across both levels.

Port delays
-----------

Every port of the top is flop to pin. The specification's limits give the
delay outside the block, counted from the mean clock arrival at the port
registers, with a minimum of zero. The rest of the cycle, less the setup
uncertainty, is the block's.

.. list-table::
   :header-rows: 1
   :widths: 25 15 25 35

   * - ports
     - clock
     - outside, in and out
     - left inside the block
   * - ``hit_*``
     - ``clk``
     - 5.0 ns
     - 12.5 - 5.0 - 0.4 = 7.1 ns
   * - ``point_*``
     - ``clk``
     - 6.25 ns
     - 12.5 - 6.25 - 0.4 = 5.85 ns
   * - ``apb_*``
     - ``pclk``
     - 16.0 ns
     - 40 - 16 - 0.4 = 23.6 ns

Inside the block, every path between the top and a partition is flop to flop
and is timed flat across both levels. For the partition's own runs, its
constraints split these paths at the partition's pins and give each side half
the period.

Rates
-----

A bitmap word holds 32 wires, so one plane of a slice is 256 / 32 = 8 words.
The scan reads a slice in 8 cycles on port 1, and the clear writes its zeros on
port 0 one cycle behind. Back to back, the scan of one slice overlaps the clear
of the previous one, so a slice takes 8 cycles of the bitmap ports.

A scatter read-modify-write needs port 1 in one cycle and port 0 in the next.
A read in any of the 8 scan cycles is blocked, and a read just after them would
write when port 0 is free again, so the scatter loses exactly 8 cycles per
slice. At one slice per 40 cycles, 40 - 8 = 32 cycles are left for hits.
Bursts above that rate wait in the ring and are throttled by ``hit_ready``.

At 8 wires per cycle a partition takes 64 / 8 = 8 steps per slice, the same
pace as the bitmap ports. In 8 cycles the merger can take 8 run records, one
per cycle, and send 4 points, one every 2 cycles, so a light slice of a few
runs does not slow it.

The throughput goal of at most 8 cycles per slice is this common pace. It is
five times the slice rate (40 / 8), so after a stall a backlog drains at
1/8 - 1/40 = 1/10 slice per cycle while new slices keep arriving, and a full
ring of 32 slices clears in about 320 cycles, 8 slice periods. At 4 wires per
cycle the partitions would need 16 cycles per slice and miss the goal. Any
bubble between two window loads also shows in the figure, because the goal
leaves no slack over the ports.

IR drop
-------

The supply reaches a partition's cells through the top's grid and then the
partition's own grid, so the two drops add. The specification's limits share
the 3% per rail as 2.0% for the top and 1.0% for a partition. The top takes
the larger part, because its grid carries the current of the whole block from
the feed points on the outline across up to 2.6 mm, including the macros at
3 x 4 + 4 x 2 = 20 mW. A partition's grid spans only its own 600 um and carries
a quarter of the logic.

Hold buffers
------------

Hold buffers must stay under 8% of the cell area of each level. For a
partition, 8% of 175,000 um2 is about 14,000 um2, or about 1,400 of the kit's
hold delay cell (``sky130_fd_sc_hd__dlygate4sd3_1``, 10.0 um2 and about 0.36 ns
at the fast corner). The link inputs are 2 x 129 = 258 bits, so even two delay
cells on each use well under half of the limit. For the top, 8% of about
165,000 um2 is about 13,200 um2. The top's tree is balanced to the
partitions' registers rather than to the taps, so that the window buses need no
hold buffers. The project's own script measures the hold-buffer area on the
routed design.

Reset lengths
-------------

Each reset must last long enough for every synchronizer and handshake that it
clears, counted in the slower clock and rounded up to whole ``pclk`` cycles.

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cycles
     - time
   * - the core's reset synchronizer, two stages
     - 2 ``clk``
     - 25 ns
   * - the core's reset state caught by the ``pclk`` synchronizer, up to one
       cycle to the first sampling edge and then two stages
     - 3 ``pclk``
     - 120 ns
   * - the ``pclk`` side ends a waiting access with ``apb_slverr``
     - 1 ``pclk``
     - 40 ns
   * - sum
     -
     - 185 ns

Rounded up, 185 ns becomes 5 ``pclk`` cycles at 25 MHz, which is the 200 ns of
the specification and 16 ``clk`` cycles. The count adds the core's two cycles
to the crossing although the two can overlap, which leaves some margin.

.. list-table:: ``presetn``
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cycles
     - time
   * - the ``pclk`` side's reset synchronizer, two stages
     - 2 ``pclk``
     - 80 ns
   * - the fall of the request caught by the ``clk`` synchronizer, up to one
       cycle to the first sampling edge and then two stages
     - 3 ``clk``
     - 37.5 ns
   * - the core lowers its acknowledge
     - 1 ``clk``
     - 12.5 ns
   * - sum
     -
     - 130 ns

Rounded up, 130 ns becomes 4 ``pclk`` cycles, which is the 160 ns of the
specification and 12.8 ``clk`` periods, so at least 12 whole core cycles. The
acknowledge's return to the ``pclk`` side is not counted, because the ``pclk``
side waits for it after the release.
