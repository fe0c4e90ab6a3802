Torbernite-HCM specification
============================

Torbernite-HCM finds space points in one readout sector of a three-plane wire
TPC. Hits from the two induction planes (U and V) and the collection plane (Y),
256 wires each, are written into a bitmap ring of 32 time slices. When a slice
is closed, its three bitmaps are read out and split into four windows of 64
collection wires. Four identical partitions AND each collection wire against
the crossing induction wires, encode runs of coincident crossing positions and
queue them. A merger joins runs across wires into clusters and forms one 64-bit
point per cluster, with charge-weighted centroids. Points whose summed charge
lies below a programmable threshold are cut as noise, and the others are sent
to the packer.

The block is built in sky130hd at 80 MHz as two levels: the top ``hcm`` and
the hardened partition ``hcm_partition``, which is placed four times as
``u_partition_0`` to ``u_partition_3`` in wire order.

This document is the plan of record for release 1.1, which is register map
revision 2. The behaviour that you see at the ports and registers, including
the outcome wherever two requests meet, is given in the interface description
(Torbernite-HCM interface). The reference model in
``model/`` computes the points of a hit stream exactly as described here.

Clocks and sizes
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk``
     - 80 MHz (12.5 ns), core clock
   * - ``pclk``
     - 25 MHz (40 ns), APB clock, asynchronous to ``clk``
   * - scan shift
     - 20 MHz on both clocks (mode ``shift``)
   * - ``WIRES_PER_CYCLE``
     - parameter of ``hcm_partition``, 4 to 8; collection wires tested per cycle
   * - slice
     - 500 ns (one tick of the 2 MHz wire sample clock), 40 core cycles

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hit_valid``, ``hit_ready``
     - in, out
     - 1, 1
     - hit handshake, one word per cycle at most
   * - ``hit_data``
     - in
     - 40
     - hit or slice marker, see `Hit words`_
   * - ``point_valid``, ``point_ready``
     - out, in
     - 1, 1
     - point handshake
   * - ``point_data``
     - out
     - 64
     - space point, see `Points`_
   * - ``pclk``
     - in
     - 1
     - APB clock
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata``
     - in
     - 12, 1, 1, 1, 32
     - APB3 requester signals
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - out
     - 32, 1, 1
     - APB3 completer signals
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains, 0 to 6 on ``clk`` through the partitions, 7 on ``pclk``

A transfer on either handshake takes place in a cycle in which valid and ready
are both high at the rising edge of ``clk``. ``hit_ready`` and
``point_valid`` are driven by flip-flops, and ``point_data`` holds while
``point_valid`` is high and ``point_ready`` is low.

Hit words
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[39:38]``
     - plane: 0 U, 1 V, 2 Y, 3 slice marker
   * - ``[37:30]``
     - wire number as sent by the hit finder
   * - ``[29:12]``
     - tick, 18 bits, wraps at 2^18
   * - ``[11:0]``
     - charge (ignored for U, V and markers)

One tick is one slice. The ring slot of a tick is ``tick[4:0]``. A marker
closes the slice of its tick. Its wire and charge fields are ignored.

Geometry offset
~~~~~~~~~~~~~~~

Each hit plane has a signed 9-bit geometry offset register. The scatter unit
adds it to the wire number, ``wire = hit wire + offset``, computed without
overflow. A hit whose sum lies outside 0 to 255 is counted as out of range and
dropped. It has no other effect, so it neither sets the base nor moves the
ring. All later steps use the offset wire.

Ring rules
----------

The ring keeps one bitmap of each plane for each of 32 slots, with a state per
slot (free, open, closed) and the tick of the slice that owns it. The *base*
is the oldest slice that is not yet closed. Ticks are compared modulo 2^18:
for a word with tick ``t``, the distance is ``d = (t - base) mod 2^18``.

The scatter unit handles words one at a time, in arrival order:

1. A hit with an out-of-range wire is counted and dropped (see above).
2. If the base is not set, the word sets it to its own tick. The base is unset
   after ``rst_n`` and after a resync (see `Resync`_).
3. If ``d >= 2^17`` the word is older than the base. It is counted as old and
   dropped. This holds for hits and markers alike.
4. A marker closes every slice from the base up to and including its own tick,
   and the base becomes ``t + 1``. When ``d >= 32`` this closes every open
   slice.
5. A hit with ``d >= 32`` first closes every slice with a tick of ``t - 32``
   or below, as a marker of tick ``t - 32`` would, and the base becomes
   ``t - 31``. A jump of any size therefore closes at most the 32 slots in use.
6. A hit with ``d < 32`` (after step 5) goes to slot ``t[4:0]``. If the slot is
   free, it is opened for tick ``t``. If it is open for tick ``t``, the hit is
   added. If the slot still belongs to an older slice (closed, being scanned,
   cleared or merged), the hit waits, with ``hit_ready`` low, until the slot is
   free. A waiting word is never dropped.

Only slices that hold at least one accepted hit are opened, scanned and
merged. Closing a slice that was never opened moves the base and does nothing
else. Closed slices are scanned, merged and sent strictly in tick order, so
all points of one slice leave before any point of a later slice.

An accepted U or V hit sets the bit of its wire in the slot's bitmap of that
plane. An accepted Y hit sets its bit in the Y bitmap and writes its charge
code (see `Charge code`_) into the charge store. The first Y hit on a wire in
a slice overwrites the stored code. A repeated Y hit on the same wire keeps the
larger of the two codes.

Resync
~~~~~~

Writing 1 to the resync bit of the control register lets a hit finder that
restarts its tick count resume. ``hit_ready`` is low from the ``clk`` cycle in
which the core performs the write until the resync ends. Every word taken on
the hit port up to the end of that cycle belongs to the old count. The scatter
unit first handles those words by the ring rules, each waiting for its slot as
usual. It then closes every open slice in tick order and waits until every
slot is free, that is until all those slices are scanned, merged and cleared.
The first word taken after that sets the base, so a word that waits at the
port when the resync is written becomes the first word of the new count. A
resync written while an earlier one is still in progress has no further
effect.

Coincidence
-----------

After a slice is closed, the scan unit reads its three bitmaps. When the
tolerance bit of the control register is set, each induction plane is widened
by one wire on each side over the whole plane before the windows are cut::

    U'[w] = U[w-1] | U[w] | U[w+1]     (bits outside 0 to 255 read as 0)

and likewise for V. With tolerance off, ``U' = U`` and ``V' = V``. Y is never
widened.

For collection wire ``y`` (0 to 255) and crossing position ``p`` (0 to 127),
the crossing induction wires are::

    u = y + p - 64
    v = y - p + 63

and the coincidence row of wire ``y`` is::

    row[y][p] = Y[y] & U'[u] & V'[v]

where an induction bit outside 0 to 255 reads as 0. Partition ``k`` holds
collection wires ``64k`` to ``64k + 63`` (local wire ``c = y - 64k``), and its
U and V windows start at global wire ``64k - 64``. In window coordinates,
``u = c + p`` and ``v = c - p + 127``, both 0 to 190.

Runs and adjacency flags
------------------------

A run is a maximal set of consecutive set bits ``start`` to ``end`` in one row
(``start <= end``). For each run, two adjacency flags are formed:

* ``low`` is set when ``row[y-1]`` has a set bit at a position from
  ``start - 1`` to ``end + 1``;
* ``high`` is set when ``row[y+1]`` has a set bit at a position from
  ``start - 1`` to ``end + 1``.

Positions outside 0 to 127 are ignored, and the rows of wires -1 and 256 are
all zero. The flags are symmetric: when a run on wire ``y`` and a run on wire
``y + 1`` overlap within one position, the run on ``y`` has its ``high`` flag
set and the run on ``y + 1`` its ``low`` flag.

Each partition sends the runs of its wires in ascending wire order, and within
a wire in ascending ``start``, followed by one end-of-slice record. A slice
with no runs in a partition still gives its end-of-slice record.

.. list-table:: Run record ``run_data[22:0]``
   :header-rows: 1

   * - bits
     - field
   * - ``[22]``
     - end of slice (all other bits 0 in that record)
   * - ``[21:16]``
     - local wire ``c``, 0 to 63
   * - ``[15:9]``
     - start position
   * - ``[8:2]``
     - end position
   * - ``[1]``
     - low adjacency flag
   * - ``[0]``
     - high adjacency flag

Clustering
----------

The merger takes the queues in the order 0, 1, 2, 3, one slice at a time, so
that it sees the runs of a slice in global wire order (``y = 64k + c``), each
wire's runs in ascending start. It keeps a table of at most 8 open clusters,
in the order in which they were opened. For each run on wire ``y``, in this
order:

1. Every open cluster whose last run lies on a wire below ``y - 1`` is closed.
2. The run joins the first (oldest) open cluster whose last run lies on wire
   ``y - 1`` and overlaps the run within one position, that is
   ``run.start <= last.end + 1`` and ``run.end + 1 >= last.start``.
3. If no cluster takes it and 8 clusters are open, the oldest is closed with
   the *table full* flag, and the run opens a new cluster as the newest entry.
   Otherwise, if no cluster takes it, the run opens a new cluster.
   An isolated run, whose ``low`` and ``high`` flags are both clear, is the
   exception. It forms a cluster of its own that never enters the table, so it
   never closes another cluster with the *table full* flag.
4. The cluster that received the run is closed at once if the run's ``high``
   flag is clear, or if it now holds 16 runs (with the *span* flag).

No open cluster can take an isolated run in step 2, because a cluster whose
last run lies on wire ``y - 1`` within one position of the run would have set
the run's ``low`` flag. Its cluster of one run closes in step 4, after every
cluster that step 1 closed for the same run.

The exception is decided from the run's flags alone, before the search of
step 2. A run whose ``high`` flag is clear but whose ``low`` flag is set may
join a cluster, so it takes steps 2 and 3 as written, and if no cluster takes
it while 8 are open it still closes the oldest with the *table full* flag.
This happens where its neighbour's cluster has already closed with the *span*
or *table full* flag.

At the end of the slice every cluster still open is closed, oldest first. When
step 1 closes several clusters, they close oldest first. A cluster therefore
holds at most one run per wire, on consecutive wires, and two clusters are
never merged.

Each closed cluster forms one point, in the order in which clusters close. The
point is then sent or cut, as described under `Points`_.

Charge code
-----------

Each Y hit's 12-bit charge ``q`` is stored as a 4-bit code, the largest index
``i`` whose lower bound ``L[i] <= q``. The merger decodes the code to the value
``D[i]``. Every code decodes to a nonzero charge of at most 4,095, so the sum
of 16 wires fits in 16 bits (16 x 3,072 = 49,152).

.. list-table::
   :header-rows: 1

   * - code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - lower bound ``L``
     - 0
     - 4
     - 8
     - 12
     - 16
     - 24
     - 32
     - 48
     - 64
     - 96
     - 128
     - 192
     - 256
     - 512
     - 1024
     - 2048
   * - decoded ``D``
     - 2
     - 6
     - 10
     - 14
     - 20
     - 28
     - 40
     - 56
     - 80
     - 112
     - 160
     - 224
     - 384
     - 768
     - 1536
     - 3072

Points
------

For a cluster with runs ``r`` on wires ``y_r``, with decoded charges
``q_r = D[code of wire y_r]``, the merger forms::

    Q  = sum of q_r
    SW = sum of q_r * y_r
    SP = sum of q_r * (start_r + end_r)

    wire centroid     = floor(16 * SW / Q)       (8.4 fixed point, 12 bits)
    position centroid = floor(8 * SP / Q)        (7.4 fixed point, 11 bits)

.. list-table:: Point ``point_data[63:0]``
   :header-rows: 1

   * - bits
     - field
   * - ``[63:46]``
     - tick of the slice
   * - ``[45:34]``
     - wire centroid, 8.4, truncated
   * - ``[33:23]``
     - position centroid, 7.4, truncated
   * - ``[22:7]``
     - summed charge ``Q``
   * - ``[6:3]``
     - number of wires in the cluster minus one
   * - ``[2]``
     - edge: some run of the cluster touches position 0 or 127
   * - ``[1]``
     - table full: the cluster was closed to make room in the table
   * - ``[0]``
     - span: the cluster was closed at 16 wires

Clusters with a small summed charge are noise, for example crosstalk between
induction wires, and the packer should not receive them. A point whose ``Q``
(``point_data[22:7]``, unsigned) is below ``CHARGE_MIN[15:0]`` is cut. A cut
point never reaches the point port and is not counted in ``POINTS_SENT``, but
in ``POINTS_CUT``. A point whose ``Q`` equals ``CHARGE_MIN`` is sent.

With ``CHARGE_MIN`` at 0 the block behaves as release 1.0 at the hit and point
ports and in every release 1.0 register other than ``ID``. Reads of 0x014 and
0x038 and writes of 0x014, which release 1.0 ends with ``apb_slverr``, now
complete normally. Because every decoded charge is
at least 2 (see `Charge code`_), the values 1 and 2 cut nothing either.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - port 0 (read-write)
     - port 1 (read)
   * - bitmap U, V, Y
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - scatter writes, clears
     - scan reads, scatter reads
   * - charge 0 to 3
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - scatter writes
     - scatter reads, merger reads

A bitmap address is ``{tick[4:0], wire[7:5]}``, with bit ``wire[4:0]``. A
charge macro is selected by ``wire[7:6]``, its address is
``{tick[4:0], wire[5:1]}`` and its nibble is ``wire[0]`` (``[3:0]`` for even
wires). The scan and the clear take priority on the bitmap ports. The scatter
takes priority on the charge macros' port 1, because the merger is never
latency-bound.

Both macros latch their inputs on the rising edge of ``clk``, and give read
data on port 1 after the falling edge. A word written on port 0 at a rising
edge can be read by a port 1 read latched at the next rising edge. A read of
the word that port 0 writes at the same edge is undefined, so the scatter
never issues one and takes the word from a bypass instead.

The macros have typical timing views only. For setup, their delays and timing
checks are scaled by the ratio of the kit's standard-cell delays at the slow
corner to those at the typical corner, with the 5% OCV on top. For hold, they
are scaled by the fast-to-typical ratio. Every figure that rests on their
timing is an estimate.

Units and pipeline
------------------

Scatter
~~~~~~~

A two-entry skid buffer registers the hit port, so ``hit_ready`` is a flop.
The scatter adds the geometry offset, classifies the tick against the ring and
issues a read-modify-write on the plane's bitmap macro. The read goes out on
port 1, the data appears after the falling edge, and the modified word is
written on port 0 at the next rising edge. A hit on the word that is written at
that same edge takes the word from the bypass.

A Y hit also updates its charge nibble. The charge read-modify-write starts one
cycle behind the bitmap's, with the old Y bit registered, so no half-cycle
path runs between two macros. The byte read on port 1 is captured in a
register at the next rising edge, with only the macro select in front, merged
in the following cycle and written on port 0 at the edge after that. Two
writes can then still be in flight when a later hit reads, so the charge
bypass holds the bytes written at the last two edges, and a hit on the byte of
either earlier hit takes the newer one instead of reading the macro.

Clear engine
~~~~~~~~~~~~

After a slice has been scanned, the clear engine writes zeros to its 8 words in
each bitmap macro on port 0, one cycle behind the scan's reads. After ``rst_n``
it clears all 256 words of the three bitmaps, and ``hit_ready`` stays low until
that is done. A slot is free again when it has been cleared and the merger has
finished the slice. The charge macros need no clearing, because the Y bit tells
the scatter whether a stored code belongs to the current slice.

Scan unit
~~~~~~~~~

The scan reads a closed slice in 8 cycles on port 1 of the three bitmaps, 32
wires of each plane per cycle, into a 768-bit slice register. The widening
for tolerance sits between the slice register and the window buses. The scan
launches ``window_valid`` and the four 446-bit window buses once every
partition has raised ``window_ready``. Window bits outside wires 0 to 255 are
tied to zero at the top.

With the scatter's last write in the cycle after the marker is accepted, the
reads start two cycles after the marker and the windows are captured 12 cycles
after it. The bound of 13 cycles from the acceptance of a marker to the window
load holds when the scan and the partitions are idle and no other closed slice
waits. An assertion in the RTL states and checks it.

Back to back, the scan of the next slice overlaps the clear of the last, so one
slice takes 8 cycles of the bitmap ports. The scatter is stalled while the scan
or the clear hold the ports, which leaves about 30 of every 40 cycles for hits.
Bursts above that rate are absorbed by the ring and throttled by ``hit_ready``.

Partition
~~~~~~~~~

The partition's window registers shift by ``WIRES_PER_CYCLE`` per step, so the
rows of ``WIRES_PER_CYCLE`` wires are computed each cycle from fixed taps, and
a slice takes ``64 / WIRES_PER_CYCLE`` steps. In the first step after a window
load, dedicated taps also compute the rows of local wires 0 and 63 straight
into the ``low_out`` and ``high_out`` flops, each with a valid bit in bit 128.
These flops are loaded in the first cycle after every window load, even when
the partition is still encoding the previous slice. The neighbours' rows
therefore arrive with the second step. Each step computes one row more than
its group, the first row of the next group, so a group's row above is known
when the group is stored. The rows of a group are then encoded one nonempty row
at a time, one run per cycle. The ``high_in`` row is copied when the second
group is taken, and the last group is encoded from that copy, so a later window
load in the neighbour cannot change it. No partition ever waits on another's
queue.

``window_ready`` and ``window_valid`` both come from flops, so a partition
must announce that it is ready two cycles before its window register frees
up. Each partition therefore has a second, waiting window register.
``window_ready`` rises once the first two groups of the current slice have
been taken and the waiting register is empty, and stays high until the next
load. A window that arrives early waits there and moves into the main register
when the last group is taken. With light slices (at most one run per group)
a partition takes a new window every ``64 / WIRES_PER_CYCLE`` cycles.

Runs go into a 16-entry queue in local wire order, closed by an end-of-slice
record. ``low_in`` of ``u_partition_0`` and ``high_in`` of ``u_partition_3``
are tied to a valid all-zero row. The partitions are not mirrored: each is
placed R0, so every link runs straight across its channel.

.. list-table:: Partition ports
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the synchronized core reset
   * - ``window_valid``, ``window_ready``
     - in, out
     - 1, 1
     - window load, a one-cycle pulse taken when every partition is ready
   * - ``window_data``
     - in
     - 446
     - ``[63:0]`` Y wires ``64k`` to ``64k+63``, ``[254:64]`` U', ``[445:255]`` V', each window from global wire ``64k-64``
   * - ``low_in``, ``low_out``
     - in, out
     - 129
     - row of the wire below the partition, and row of local wire 0; bit 128
       valid, low from reset until the rows of the first window are loaded
   * - ``high_in``, ``high_out``
     - in, out
     - 129
     - row of the wire above the partition, and row of local wire 63; bit 128
       valid, low from reset until the rows of the first window are loaded
   * - ``run_valid``, ``run_ready``, ``run_data``
     - out, in, out
     - 1, 1, 23
     - run queue output, see `Runs and adjacency flags`_. ``run_valid`` stays
       high and ``run_data`` holds until ``run_ready`` is high at a rising edge
       of ``clk``.
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan; outputs tied low until scan insertion

Merger
~~~~~~

The merger takes one run per cycle. For each run it reads the wire's charge
code on port 1 of its charge macro, waiting when the scatter uses that port,
and accumulates ``Q``, ``SW`` and ``SP``. One pipelined divider forms both
centroids, so a point is formed every 2 cycles at most. A slice is finished
for the ring when the merger has read every charge code of the slice.

The cluster table decides on a run from registered inputs only. A record is
compared with the open clusters when it enters the two-entry buffer, and the
results move with it. The decision is registered and written into the table
one cycle later, so the entries' clock gates are enabled from flops. The run
that follows sees that decision through a bypass, and the list of closes for
the close queue is formed from the registered decision. None of this changes
the timing at the ports.

The output stage holds at most two sent points, in the point register and its
spare. While both are full, the merger's pipeline stops (``advance`` low), and
every division in the divider keeps its stage, so the points behind wait in
order.

The charge cut is made where a point leaves the divider. A point is judged in
the cycle in which its position quotient leaves the divider and the output
stage takes it (``point_formed``), which is the cycle in which a sent point is
loaded into the point register or the spare. If ``Q`` is below ``CHARGE_MIN``
in that cycle, the point is dropped instead of loaded and the cut strobe
``point_cut`` is high for that cycle.

A cut point takes its two divisions like a sent point but never occupies the
point register or the spare. It never stalls the merger or the scan, so slices
whose every point is cut pass at one slice per 8 cycles, as in `Rates`_, with
``point_valid`` low.

APB bridge and registers
~~~~~~~~~~~~~~~~~~~~~~~~

All registers live in the ``clk`` domain. The ``pclk`` side holds each access
in a register, which has no reset and is loaded only when an access starts,
and raises a request level through a two-flop synchronizer. The core side
performs the access once and answers with an acknowledge level, which returns
through a two-flop synchronizer. The read data is held in a register without
reset until the ``pclk`` side takes it (a qualified crossing).

.. list-table:: Registers (byte addresses)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - read
     - 0x48434D02
     - identification
   * - 0x004
     - ``CONTROL``
     - read, write
     - 0
     - ``[0]`` tolerance; ``[1]`` resync, write 1 to start, reads 0
   * - 0x008
     - ``OFFSET_U``
     - read, write
     - 0
     - ``[8:0]`` signed geometry offset of U; reads sign-extended
   * - 0x00C
     - ``OFFSET_V``
     - read, write
     - 0
     - the same for V
   * - 0x010
     - ``OFFSET_Y``
     - read, write
     - 0
     - the same for Y
   * - 0x014
     - ``CHARGE_MIN``
     - read, write
     - 0
     - ``[15:0]`` smallest summed charge ``Q`` that a sent point may carry
   * - 0x020
     - ``HITS_ACCEPTED``
     - read
     - 0
     - hits written into the ring
   * - 0x024
     - ``WORDS_OLD``
     - read
     - 0
     - hits and markers dropped as older than the base
   * - 0x028
     - ``HITS_OUT_OF_RANGE``
     - read
     - 0
     - hits dropped for a wire outside 0 to 255
   * - 0x02C
     - ``MARKERS``
     - read
     - 0
     - markers accepted (not old)
   * - 0x030
     - ``SLICES_SCANNED``
     - read
     - 0
     - slices scanned
   * - 0x034
     - ``POINTS_SENT``
     - read
     - 0
     - points transferred on the point port
   * - 0x038
     - ``POINTS_CUT``
     - read
     - 0
     - points cut for a summed charge below ``CHARGE_MIN``

Release 1.0 (revision 1, ``ID`` 0x48434D01) has neither ``CHARGE_MIN`` nor
``POINTS_CUT``, and treats 0x014 and 0x038 as unmapped addresses.

Counters are 32 bits and wrap. ``POINTS_SENT`` counts a point in the cycle
after its transfer, and ``POINTS_CUT`` counts a point in the cycle after the
one in which ``point_cut`` is high. Both strobes are registered once at the top
(``point_sent`` and ``point_removed``) before they reach the counters. A
counter read returns every update made before the ``clk`` cycle in which the
core performs the read, and none made in that cycle or later. Bits not listed
read as 0 and are ignored on write. An access to any other address, including
one with ``apb_addr[1:0]`` nonzero, or a write to a read-only register,
completes with ``apb_slverr`` and has no effect.

A new offset applies to hits that the scatter handles after the core performs
the write. A new tolerance applies to slices whose scan starts after it. Change
either only while the block is idle (no hit since the last marker and every
closed slice sent) if you need a defined result. How a write of
``CHARGE_MIN`` meets the points being formed is given in the interface
description (Where requests meet).

Clocks, resets and modes
------------------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, and the synchronized reset goes to the partitions. ``presetn``
does the same for the ``pclk`` side of the bridge. ``rst_n`` must be held low
for at least 200 ns and ``presetn`` for at least 160 ns, with both clocks
running.

A core reset alone clears the ring, the scan, the partitions, the merger, the
registers and the counters, and then clears the bitmaps (256 cycles). While the
core is in reset and during that clear, ``hit_ready`` and ``point_valid`` are
low. The core's reset state reaches the ``pclk`` side through a synchronizer,
and while it is seen there an APB access completes at once with
``apb_slverr`` and no effect. An access that is waiting when ``rst_n`` asserts
ends by phase: if the acknowledge reached the ``pclk`` side first, it
completes normally with the data from before the reset, and otherwise with
``apb_slverr``.

Flops with a reset are clocked by ``clk`` or ``pclk`` directly and never
through a clock gate. A simulation then resets each of them at the first clock
edge of a reset, even when the synchronizer's output starts low at power-up
and never falls. Flops without a reset and the macros are written before any
output depends on them, so after a core reset and the clear the block behaves
the same from any power-up state. The RTL assertions are checked only while
both ``rst_n`` and the synchronized core reset are high.

An APB reset alone clears the request and control flops of the ``pclk`` side
of the bridge and drops its request. The core is not reset, so its registers
and counters keep their values and it goes on working.
A write that had already reached the core may still take effect, so that
outcome is free, but the register then holds either its old or its complete
new value. After ``presetn`` is released, the ``pclk`` side starts no access
until it sees the acknowledge low, so a new access may wait a few cycles.

In mode ``shift``, ``scan_mode`` bypasses both reset synchronizers and enables
every clock gate. Chains never mix ``clk`` and ``pclk``. Chains 0 to 6 run on
``clk`` and carry every chain of the four partitions, and chain 7 runs on
``pclk``. Each partition chain is entered through a lockup latch that is open
while ``clk`` is low, so a chain shifts one bit per cycle through every flop
and its length is its number of flops. Clock gates
(``sky130_fd_sc_hd__sdlclkp``) gate the partitions' window, shift and row
registers, the slice register, and the merger's table entries and cluster
sums.

A scan test keeps ``scan_mode`` high and moves between shift and capture with
``scan_en`` alone. ``scan_en`` never changes at a rising edge of ``clk`` or
``pclk``, and after a change it stays stable for at least four periods of
mode ``func`` of each clock before that clock's next rising edge, which is
50 ns before a rising edge of ``clk`` and 160 ns before a rising edge of
``pclk``. The clocks therefore pause, or run slower, between the last shift
edge and a capture edge and again before the next shift. The flow times
``scan_en`` with a multicycle path of four periods of the clock that takes it,
which rests on this rule, and the scan shift simulation stops with a failure
when a clock edge comes too soon after a change.

At a capture edge (``scan_mode`` high, ``scan_en`` low) every clock gate is
open as well, so each register behind a gate loads its next value at every
rising edge of ``clk``, whatever its enable. In a partition's run queue, for
example, every entry then takes the record register, which holds the last
record that the encoder wrote. After a capture edge with a slice queued whose
last group had no run, the queue therefore gives the record that waits in its
output flops and then only end-of-slice records. The testbench's partition
run checks this at every entry of the queue.

Pipeline, cycle by cycle
------------------------

The tables count rising edges of ``clk``. Edge A is the edge at which a word is
taken on the hit port, edge M the one at which a marker is taken, and edge W
the one at which the partitions load a window.

.. list-table:: A hit
   :header-rows: 1

   * - edge
     - step
   * - A
     - the word enters the skid buffer
   * - A+1
     - offset, range check, distance to the base and slot state are done; the
       bitmap read is latched on port 1 (or the bypass is chosen)
   * - A+2
     - the modified word is latched on port 0; a Y hit's charge read is latched
       on its charge macro's port 1, with the old Y bit registered
   * - A+3
     - the charge byte is captured after a 4:1 macro select
   * - A+4
     - the merged byte is latched on port 0 of the charge macro

.. list-table:: A marker, with the scan and the partitions idle
   :header-rows: 1

   * - edge
     - step
   * - M
     - the marker is taken
   * - M+1
     - the base moves to the marker's tick plus 1 and the range to close is
       registered; the last hit before the marker was written at this edge
   * - M+2
     - the oldest open slot in the range joins the queue of closed slices
   * - M+3 to M+10
     - the scan latches its 8 reads, one word of each plane per edge; the
       clear writes zeros one edge behind
   * - M+4 to M+11
     - the words are captured in the slice register
   * - M+12
     - ``window_valid`` (high from M+11) loads the windows

A marker holds the scatter for one cycle, and for one more for each further
slice that it closes, so markers are taken at most every second cycle.

.. list-table:: A window in a partition (``WIRES_PER_CYCLE`` 8, light slice)
   :header-rows: 1

   * - edge
     - step
   * - W
     - the window register (or the waiting register) is loaded
   * - W+1
     - the edge rows go to ``low_out`` and ``high_out``; group 0's rows and the
       first row of group 1 enter the row bank
   * - W+2 onwards
     - one group is taken per cycle; the encoder takes one nonempty row per
       cycle and one run per cycle
   * - W+5
     - the first run of wire 0 can reach ``run_valid`` (record register,
       queue, output flops)

.. list-table:: A run in the merger
   :header-rows: 1

   * - edge
     - step
   * - before R
     - the record is compared with the open clusters as it enters the
       queues' two-entry buffer
   * - R
     - the record is taken from the buffer, the table applies the clustering
       steps and the charge read is granted
   * - R+1
     - the charge code is captured, the decision is written into the table
       and its closes are listed for the close queue
   * - R+2
     - the code is decoded to a factor and a shift
   * - R+3
     - ``Q``, ``SW`` and ``SP`` are added into the cluster's slot
   * - R+4
     - a closed cluster becomes visible in the close queue
   * - R+4 onwards
     - one close is drained every 2 cycles into the divider (wire, then
       position); each division takes 7 cycles, and the point is loaded into
       the output flops, or cut, about 13 cycles after the decision that
       closed it

On an idle block, the point of a one-run cluster reaches ``point_valid`` 32 to
42 cycles after edge M, later for higher wires.

Rates
-----

One slice takes 8 cycles of the bitmap ports when closed slices are queued.
The partitions test ``WIRES_PER_CYCLE`` collection wires per cycle, so a light
slice takes ``64 / WIRES_PER_CYCLE`` steps. The merger takes one run per cycle
and forms one point per 2 cycles, sent or cut. Hits are sustained at about 30
per 40 cycles.

The throughput figure ``cycles_per_slice`` comes from the testbench's workload
run. It writes 32 slices of one isolated crossing each, at the same wire and
position in every slice, holds their markers back, then sends the 32 markers
back to back with ``point_ready`` high. The figure is the number of cycles from
the first of their points to the last, divided by 31. The goal is at most 8.

The same run repeats the measurement with the crossing moved 8 wires further in
each slice and prints it as ``cycles_per_slice_sweep``. It reads higher,
because a later wire leaves its partition later and the merger takes the
slices in order, so the figure then adds the spread of the points' latency to
the rate. It is recorded but carries no goal.
