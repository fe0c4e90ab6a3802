Torbernite-HCM integration notes
================================

Torbernite-HCM sits on the data-selection ASIC between the hit finder, which
fills the notch in its northeast corner, and the packer to its south. It needs
two clocks, two resets, the hit finder's and the packer's handshakes, an APB
requester, scan access and power at the ends of its met5 straps. What you see
at each port is specified in Torbernite-HCM interface. These notes give what
the block needs from its neighbours and what is handed over.

The figures measured on the layout come from the layout with the resync mend:
run R15's top (run R14's layout with the mend stage after its ECO, flow of
commit 8022e95) and its sign-off S15, and run R14's partition, whose layout
and figures equal release 1.0's (run R10, sign-off S10) and which sign-off
S14 passed. Each table and figure below names the run that it comes from. The
outline, the pins and the placed blocks were read from the two final
databases with ``make block-pins``, and are those of release 1.0. The clock
figures come from sign-off S15's timing and clock checks and from ``make
clock-note``, which times both levels flat from their final netlists and the
final stage's extraction. The flat timing figures come from the project's own
checks on run R15's top, and the scan chains were traced in the same
databases with ``scripts/sim_scan.tcl``.

Outline and placement
---------------------

The outline is a rectangle of 2,430 by 2,600 um with its northeast corner
notched by 850.5 by 1,040 um, so the notch spans x = 1,579.5 to 2,430 um and
y = 1,560 to 2,600 um from the block's origin. The block covers 5.43 mm2. The
abstract's size is the bounding box, 2,430 by 2,600 um, and its obstructions
cover the outline alone, so the notch is free on every layer. Place the hit
finder in the notch and let your placer accept the overlap of the two bounding
boxes.

The table gives the placement in run R15's final top, the same as in run
R10's. The outline and the macros' places are those of run S4. Each partition
is now 734.16 um wide, in place of run S4's 703.8 um, and the hub strip beside them is 299.64 um wide,
as Torbernite-HCM floorplan, clocking and power (Outline and regions) gives
it, so the bitmap and charge columns kept their places.

.. list-table:: Placed blocks (run R15, as in run R10)
   :header-rows: 1
   :widths: 34 18 48

   * - instances
     - orientation
     - place (um, lower left to upper right)
   * - ``u_partition_0`` to ``u_partition_3``
     - R0
     - a column at x = 9.66 to 743.82, from y = 30.88 (partition 0) to
       2,566.24 (partition 3), each 734.16 by 603.84 um with 40 um channels
   * - bitmap SRAMs ``u_bitmap_y``, ``u_bitmap_v``, ``u_bitmap_u``
     - R0, R0, MX
     - a column at x = 1,063.46 to 1,543.24, from y = 643.75 to 1,956.25
   * - charge SRAMs ``u_charge_0`` to ``u_charge_3``
     - R0
     - ``u_charge_0`` below the bitmaps at (1,063.46, 30.88); the other three
       in a column under the notch at x = 1,693.24 to 2,148.54, up to
       y = 1,490.26
   * - hub logic
     - 
     - between the partition column and the bitmap column, with the merger at
       its south end and the scatter toward the notch

Pins
----

Every signal pin is 0.8 um deep, on a routing track of its layer. Bus bits are
spread evenly over the span given, in bit order.

.. list-table:: Signal pins (run R15, as in run R10)
   :header-rows: 1
   :widths: 34 20 10 36

   * - pins
     - edge
     - layer
     - span along the edge (um)
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``,
       ``apb_wdata[31:0]``
     - west
     - met3
     - y = 637.50 to 671.50, the channel between partitions 0 and 1
   * - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``presetn``, ``pclk``,
       ``rst_n``, ``clk``, ``scan_out[7:0]``, in this order
     - west
     - met3
     - y = 1,281.46 to 1,315.46, the channel between partitions 1 and 2;
       ``clk`` at 1,302.54, ``pclk`` at 1,299.14
   * - ``apb_ready``, ``apb_slverr``, ``apb_rdata[31:0]``
     - west
     - met3
     - y = 1,925.42 to 1,959.42, the channel between partitions 2 and 3
   * - ``hit_valid``, ``hit_ready``, ``hit_data[18:0]``
     - notch, west edge (x = 1,579.5)
     - met3
     - y = 1,569.78 to 1,624.18
   * - ``hit_data[39:19]``
     - notch, south edge (y = 1,560)
     - met2
     - x = 1,589.53 to 1,644.73
   * - ``point_valid``, ``point_ready``, ``point_data[63:0]``
     - south
     - met2
     - x = 763.83 to 1,023.27, below the merger

The signal pins are where run S4 had them, except the point pins, which now
start at x = 763.83, 30.36 um further east than run S4's 733.47. The hit pins
sit within 70 um of the notch's inner corner, so the hit finder's handshake
faces them directly. The point pins leave the south edge below the hub, where
the merger sits, and the packer takes them there.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - clock
     - what the block needs
     - pin
   * - ``clk``
     - the core clock of the specification (Clocks and sizes), running
       whenever either reset is asserted or released
     - west edge, met3, y = 1,302.54, in the channel between partitions 1 and 2
   * - ``pclk``
     - the APB clock, asynchronous to ``clk``, running whenever either reset
       is asserted or released
     - west edge, met3, y = 1,299.14
   * - both
     - At other times either clock may stop, and the block resumes where it
       stopped.
     - as above
   * - both, mode ``shift``
     - the scan shift frequency of the specification
     - as above

The block's own tree takes ``clk`` from its pin to every register, through an
H-tree to the four partitions, with the insertion delay and skew given in
Torbernite-HCM floorplan, clocking and power (Clock). The constraints drive
each clock pin with ``sky130_fd_sc_hd__clkbuf_8`` and no source latency, so
the block's timing holds for a clock edge that reaches the pin with at most the
slew in the table below. The block's port budgets count from the mean clock
arrival at its port registers, so you must clock the hit finder's, the
packer's and the APB requester's registers at that arrival after the edge at
the pin, not at the pin's own arrival.

.. list-table:: Clock figures (sign-off S15 and run R15, ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk`` slew at the pin, rising edge, as timed
     - 0.546
     - 0.335
     - 0.246
   * - ``clk`` slew at the pin, falling edge, as timed
     - 0.370
     - 0.202
     - 0.139
   * - ``clk`` mean arrival at the top's registers, from the pin
     - 4.873
     - 2.694
     - 1.767
   * - ``clk`` arrival at the four partitions' clock pins, from the pin
     - 2.177 to 2.184
     - 1.206 to 1.209
     - 0.788 to 0.790
   * - ``clk`` latency of every register of both levels, from the pin
     - 4.676 to 5.229
     - 2.587 to 2.871
     - 1.696 to 1.881
   * - ``clk`` insertion delay (latest register, late arrival)
     - 5.491
     - 3.015
     - 1.975
   * - ``clk`` worst slew at a register's clock pin
     - 0.216
     - 0.133
     - 0.096
   * - ``pclk`` slew at the pin, rising edge, as timed
     - 0.424
     - 0.249
     - 0.176
   * - ``pclk`` mean arrival at its registers, from the pin
     - 2.918
     - 1.648
     - 1.082

The slews at the pins and the mean arrivals come from sign-off S15's timing
reports and its clock check, on the sign-off's extraction of run R15's top.
The table gives both edges of ``clk``, because the rising edge clocks the
registers and the lockup latches between the levels are open while ``clk`` is
low. The arrivals at the partitions' clock pins, the latencies and the
insertion delay come from the flat sessions of ``make clock-note`` on run R15's
top and run R14's partition, and the worst slew at a register's clock pin
from the flat clock-slew check among run R15's own checks. Sign-off S15 reads
that slew as 126.1 ps at tt_025C_1v80, against its limit of 150 ps. Across
both levels the skew is 0.553 ns at ss_100C_1v60 and 0.185 ns at
ff_n40C_1v95, within the specification's 0.70 ns. The ``pclk`` port
registers' arrivals spread by 0.515 ns at ss_100C_1v60 (sign-off S15, at most
1.2 ns), the latest being ``register_addr[5]``, whose leaf is behind one of the
mend's repeaters. The timing views carry the tree's delay to the level's own
registers as clock-tree arcs on their clock pins.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through its own synchronizers, so you need not release them on a clock
edge. Hold ``rst_n`` low for at least 200 ns and ``presetn`` for at least
160 ns, with both clocks running, as the specification (Clocks, resets and
modes) requires. Torbernite-HCM budgets (Reset lengths) derives both lengths.
The two need no order between them. The constraints bound each reset's
distribution inside the block to 12.5 ns in mode ``func``, without clock
latency.

A core reset clears every register, so software must write the offsets and
the tolerance again after it. While the block sees its core in reset, every
APB access completes at once with ``apb_slverr``, and your APB requester must
accept that. In mode ``shift`` the reset pins bypass the synchronizers and
drive the flops directly, so the test controller must hold them inactive
while it shifts.

Hit finder
----------

The hit finder sends hits and slice markers in the hit word of the
specification (Hit words), at most one word per cycle, on the handshake of
Torbernite-HCM interface (Hit port). ``hit_ready`` can fall at any time, so
the hit finder must buffer its words or stall. The sustained rate and what
the ring absorbs are derived in Torbernite-HCM budgets (Rates).

Ticks are compared modulo their range, so a count that wraps needs nothing
special. If the hit finder restarts its tick count, stop sending, write the
resync bit, wait for the write to complete, and then send the new count.

The hit pins are on the notch's west and south edges, near its inner corner,
so they face the hit finder directly. The hit finder's share of the port
budget is given in Torbernite-HCM budgets (Port budgets).

Packer
------

The packer takes points on the handshake of Torbernite-HCM interface (Point
port), in the format of the specification (Points). The point pins are on the
south edge, below the merger.

The packer may hold ``point_ready`` low for as long as it needs. No point is
lost, but once the ring's slots fill with slices waiting to be sent,
``hit_ready`` falls and the hit finder stalls. After the stall the block
catches up at the rate derived in Torbernite-HCM budgets (Rates). The
packer's share of the port budget is given there too (Port budgets).

APB
---

The APB port is an APB3 completer on ``pclk``, with its pins on the west edge.
An access has a varying number of wait states, because it crosses to ``clk``
and back, so the requester must wait for ``apb_ready`` rather than count
cycles. The register map, the access types and the error responses are in
Torbernite-HCM interface (APB port). The requester's share of the port budget
is given in Torbernite-HCM budgets (Port budgets). ``pclk`` drives only the
``pclk`` side of the APB bridge, through its own small tree.

Scan
----

The block has eight scan chains on ``scan_in`` and ``scan_out``, with
``scan_en`` and ``scan_mode``, all on the west edge. Tie ``scan_mode`` and
``scan_en`` low in functional use. In mode ``shift`` hold both high and run
both clocks at the scan shift frequency. ``scan_en`` low with ``scan_mode`` high
is the capture cycle of a scan test. Your test controller must change
``scan_en`` only as the rule in Torbernite-HCM specification (Clocks, resets
and modes) allows, so it pauses both clocks around each change between shift
and capture.

.. list-table:: Chains (run R15's top, run R14's partition)
   :header-rows: 1
   :widths: 10 10 20 60

   * - chain
     - clock
     - flops
     - content
   * - 0, 2, 4, 6
     - ``clk``
     - 2,701
     - 923 of the top's flops, then two partition chains of 889 flops
   * - 1, 5
     - ``clk``
     - 2,701
     - 34 of the top's flops, then three partition chains
   * - 3
     - ``clk``
     - 2,700
     - 922 of the top's flops, then two partition chains
   * - 7
     - ``pclk``
     - 63
     - the flops of the APB bridge's ``pclk`` side and of its reset
       synchronizer

Each partition chain is entered through a lockup latch, open while ``clk``
is low, so the latch adds no shift cycle and you shift each chain by its
number of flops. The counts were traced in the final databases with
``scripts/sim_scan.tcl`` (``SCAN_DB`` set to each level's final database); the
scan shift simulation (``make sim-scan-final``) shifts every chain of both
levels' final netlists, with the chains traced in the final databases.

Routing layers
--------------

The notch is outside the block's outline and holds none of its cells or
routes. Inside the outline the block uses every routing layer from met1 to
met5, and its abstract obstructs nwell, pwell, li1 and met1 to met5 over the
whole outline, so no chip net can cross it. Route the hit finder's nets to the
hit pins on the notch's inner edges, the packer's to the south edge, and the
rest to the west edge.

Power
-----

The block's supply pins are on met5, at the ends of its horizontal met5
straps where they meet the outline. Each pin is 3.2 um wide and 1.6 um deep.
The straps of each net are 54.4 um apart, and ``VGND`` and ``VPWR`` alternate
27.2 um apart.

.. list-table:: Supply pins (run R15, as in run R10)
   :header-rows: 1
   :widths: 20 20 60

   * - edge
     - pins
     - span (um)
   * - west
     - 47 ``VPWR``, 47 ``VGND``
     - y = 38.08 to 2,567.68, the full height
   * - east, below the notch
     - 28 ``VPWR``, 28 ``VGND``
     - y = 38.08 to 1,534.08

The straps north of the notch's floor end at the west edge only, so the
notch's edges, and the north and south edges, carry no supply pins. Connect
your grid to every one of these 150 points. The block's static IR-drop budget
is counted from them, as the power sources of the project's sign-off
configuration name them, so the drop in your grid up to them comes on top of
it. The split of the budget and the macro power that it assumes are in
Torbernite-HCM budgets (IR drop). The supply pins are those of run S4.

In sign-off S15, with ideal supplies at these 150 points, the static drop
inside the top is at most 0.274% on ``VGND`` (4.93 mV, at ``u_bitmap_u``) and
0.251% on ``VPWR`` (4.52 mV, at ``u_bitmap_v``), against the top's share of
2.0%. Both figures are estimates, because they rest on the SRAMs' power (see
Estimates). Inside the partition, sign-off S10 reads at most 0.010% against its
share of 1.0%.

Timing views
------------

Each level's views are written by ``make handoff`` from its final database, at
three corners, each in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - Liberty
     - ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, mode ``func`` with
       propagated clocks and the extracted parasitics. The block's own clock
       tree is in the view. ``scan_en`` is left free, so the scan pins keep
       their arcs. The constraints' driving cells are left out, so drive the
       pins from your own netlist.
   * - SPEF
     - the extraction of each corner with the kit's rules (max, nominal and
       min)
   * - SDC
     - the constraints of mode ``func`` and mode ``shift`` as sign-off reads
       them, at each corner, since the SRAMs' derates follow the corner
   * - LEF
     - the abstract, with the gate area of the block's cells on each
       input's net (0.06 um2 where the net reaches no gate) and no diffusion
       area on any pin. The block's gates, diodes and drivers join their pins
       through its own metal, on layers the abstract does not show, so count
       no diffusion from an output pin, and leave room for the block's own
       metal in the wires that you bring to an input
   * - Verilog
     - the final netlist with and without supply pins. The top's netlist
       names the partition and the SRAMs as cells.

Setup is signed off at ss_100C_1v60 and hold at ff_n40C_1v95, both with 5%
OCV, and tt_025C_1v80 serves the clock-pin slew and power. Sign-off S15 gives
the top a worst setup slack of +0.108 ns and a worst hold slack of +0.028 ns
over both modes and all three corners, and sign-offs S10 and S14 give the
partition +0.432 ns and +0.020 ns. Timed flat across both levels, run R15's own
checks give +0.115 ns of setup at ss_100C_1v60 and +0.031 ns of hold at
ff_n40C_1v95 in mode ``func``. Both setup figures of the top run through an
SRAM and are estimates (see Estimates).

Estimates
---------

The SRAM macros have typical-only timing views, which the constraints derate to
each corner. Every timing figure that includes a macro is therefore an
estimate. That holds for the block's worst setup path, the read-modify-write
budget, and every arc of the top's Liberty view whose path passes through a
macro. The worst setup path runs from the read data ``dout1[22]`` of the bitmap SRAM
``u_bitmap_y`` to ``u_scatter.u_charge.capture_repeated``, with +0.108 ns in
sign-off S15 and +0.115 ns in the flat timing of run R15's own checks.

Power and the static IR drop are estimates too. In sign-off S15 each SRAM counts
with the power that its Liberty view gives under the workload's activity,
about 3.1 mW for each bitmap macro and 3.0 mW for each charge macro, and the
specification's limits of 4 mW for each bitmap macro and 2 mW for each charge
macro are added on top. With them the block draws 76.9 mW at tt_025C_1v80 on
the workload, the partitions included. The SPEF covers the routing only, and
the macros' internal parasitics are those of their views.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - content
   * - RTL and testbench
     - the Verilog of both levels and the self-checking top-level testbench
   * - layout
     - the routed partition and top databases, and GDS of both levels; the
       top's GDS holds the routed partition and both SRAMs
   * - views
     - LEF, Liberty, netlist, SPEF and SDC of both levels, built by
       ``make handoff`` from the routed databases (see Timing views)
   * - budgets
     - Torbernite-HCM budgets, with the port budgets of the top and of the
       partition and the slack by which the layouts meet them
   * - clock note
     - the tap arrivals, the insertion delay and skew across both levels, and
       the hold fixes of each level, written by ``make clock-note``
   * - documents
     - the specification, the interface, the floorplan, clocking and power,
       and these notes
