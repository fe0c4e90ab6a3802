Torbernite-HCM interface
========================

Torbernite-HCM takes hits and slice markers from the hit finder on a
valid/ready port, sends space points to the packer on a second valid/ready
port, and is set up and read over an APB3 port. The two streaming ports and
every register are in the ``clk`` domain. Only the APB port runs on ``pclk``.

Widths and word formats are those of the Torbernite-HCM specification, in
sections Top-level ports, Hit words, Points and APB bridge and registers. They
are cited here, not repeated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 10 25 35

   * - port
     - clock
     - while its domain is in reset
     - notes
   * - ``clk``
     -
     - must run
     - core clock
   * - ``rst_n``
     -
     -
     - core reset, asserted asynchronously, released on ``clk``
   * - ``hit_valid``, ``hit_data``
     - ``clk``
     - ignored
     - sampled only in a transfer
   * - ``hit_ready``
     - ``clk``
     - low
     - driven by a flop
   * - ``point_valid``
     - ``clk``
     - low
     - driven by a flop
   * - ``point_data``
     - ``clk``
     - meaningless
     - holds while ``point_valid`` is high and ``point_ready`` is low
   * - ``point_ready``
     - ``clk``
     - ignored
     -
   * - ``pclk``
     -
     - must run
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     -
     -
     - APB reset, asserted asynchronously, released on ``pclk``
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``
     - ``pclk``
     - ignored
     - APB3 requester signals
   * - ``apb_ready``
     - ``pclk``
     - low
     - high in the last cycle of an access
   * - ``apb_slverr``
     - ``pclk``
     - low
     - meaningful only while ``apb_ready`` is high
   * - ``apb_rdata``
     - ``pclk``
     - meaningless
     - meaningful only in the last cycle of a read without ``apb_slverr``
   * - ``scan_mode``, ``scan_en``
     - static
     -
     - both low in mode ``func``, see `Modes`_
   * - ``scan_in``, ``scan_out``
     - ``clk`` or ``pclk``
     -
     - scan chains, used in mode ``shift`` only

For the APB port, "its domain" is the ``pclk`` side of the bridge. What a core
reset does at the APB port is described under `Resets`_.

Hit port
--------

A word is transferred at a rising edge of ``clk`` at which ``hit_valid`` and
``hit_ready`` are both high, so the port takes at most one word per cycle. The
block samples ``hit_data`` only in a transfer, so you may change or withdraw a
word that has not been transferred.

``hit_ready`` is driven by a flop and is low in these cases:

* while the core is in reset, and during the clear of the bitmaps that follows,
* while the scatter waits for the bitmap ports, because the scan or the clear
  holds them, and the two-entry skid buffer behind the port is full,
* while a word waits for a ring slot that still belongs to an older slice,
* from the resync write until every slot is free (see the specification, Resync).

The block handles words in the order in which they were transferred, by the
ring rules of the specification (Ring rules). A hit whose wire falls outside
the plane after the offset, and a word older than the base, are dropped and
counted. The sustained hit rate and the bursts that the ring absorbs are
derived in Torbernite-HCM budgets (Rates).

Point port
----------

A point is transferred at a rising edge of ``clk`` at which ``point_valid`` and
``point_ready`` are both high. ``point_valid`` is driven by a flop. Once it is
high, it stays high and ``point_data`` holds its value until the transfer. A
core reset is the only exception.

Every point of a slice leaves before any point of a later slice, and slices
leave in tick order. Within a slice, points leave in the order in which their
clusters close (specification, Clustering). A point whose summed charge is
below ``CHARGE_MIN`` is cut (specification, Points). It never appears at the
port and needs no transfer, and the points that are sent keep their order.

If you hold ``point_ready`` low, the merger stops and the slices behind it keep
their ring slots. Hits still go into free slots, but once a word needs a slot
that such a slice holds, ``hit_ready`` falls until points move again. No hit
and no point is lost by this.

APB port
--------

The APB port is an APB3 completer. An access begins with its setup phase
(``apb_sel`` high, ``apb_enable`` low) and ends in the first cycle of the
access phase in which ``apb_ready`` is high. At the end of the setup phase the
``pclk`` side holds the access and raises a request, which reaches the core
through a two-flop synchronizer. The core performs the access once, in one
``clk`` cycle, and answers with an acknowledge that returns through a two-flop
synchronizer.

Because of these two crossings, a normal access has 2 to 5 wait states. The
count depends on the phase between the two clocks, so your testbench or driver
must not expect a fixed count. An access that ends at once (see `Error
responses`_) has no wait state. After ``presetn`` the first access can wait
longer, as described under `Resets`_.

Registers
~~~~~~~~~

The register map, with addresses, access types and reset values, is the
register table of the specification (APB bridge and registers). Addresses are
byte addresses, and every register is 32 bits wide. The access types behave as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - access type
     - registers
     - read
     - write
   * - read
     - ``ID`` and the seven counters
     - current value
     - ``apb_slverr``, no effect
   * - read, write
     - ``CONTROL`` bit 0, ``OFFSET_U``, ``OFFSET_V``, ``OFFSET_Y``,
       ``CHARGE_MIN``
     - last value written, offsets sign-extended from bit 8
     - sets the field
   * - write 1 to start
     - ``CONTROL`` bit 1 (resync)
     - 0
     - 1 starts a resync, 0 has no effect

Bits that the register table does not list read as 0 and are ignored on write.
The offsets are the exception, because they read sign-extended. Counters wrap
and cannot be cleared other than by ``rst_n``.

Error responses
~~~~~~~~~~~~~~~

An access completes with ``apb_slverr`` high in these cases, and has no effect
on any register:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - case
     - when it completes
   * - address not in the register table, including any with ``apb_addr[1:0]``
       nonzero
     - after the normal wait states
   * - write to a read-only register (``ID`` or a counter)
     - after the normal wait states
   * - any access while the ``pclk`` side sees the core in reset
     - at once
   * - access during which ``rst_n`` asserts, if the core's reset state reaches
       the ``pclk`` side before the acknowledge does
     - when the reset state is seen

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain. The minimum lengths, with both clocks
running, are given in the specification (Clocks, resets and modes) and derived
in Torbernite-HCM budgets (Reset lengths). No port accepts a transfer while
the logic behind it is in reset. An APB access that meets a core reset
completes with ``apb_slverr`` and has no effect, so it is refused rather than
accepted.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - clears
     - hit and point ports
     - APB port
   * - ``rst_n`` alone
     - the ring, scan, partitions, merger, registers and counters, and then the
       bitmaps
     - ``hit_ready`` and ``point_valid`` fall at once. ``hit_ready`` stays low
       until the bitmaps are clear. Words and points in flight are lost.
     - every access completes at once with ``apb_slverr`` while the ``pclk``
       side sees the core in reset
   * - ``presetn`` alone
     - the request and control flops of the ``pclk`` side
     - not affected
     - ``apb_ready`` is low and no access starts. A request in flight is
       dropped.
   * - both
     - both of the above
     - as for ``rst_n``
     - as for ``presetn`` until it is released, then as for ``rst_n``

Because a core reset clears the registers, you must write the offsets, the
tolerance and ``CHARGE_MIN`` again after it.

After ``rst_n`` rises, the core leaves reset two ``clk`` edges later and then
clears every bitmap word before ``hit_ready`` rises. The ``pclk`` side
sees the release up to 3 ``pclk`` cycles after the core. An access that starts
before then still ends at once with ``apb_slverr``. The first access after that
completes normally and reads the reset values.

After ``presetn`` rises, the ``pclk`` side leaves reset two ``pclk`` edges
later and starts no access until it sees the acknowledge low. An access that
starts in the first cycle after the release waits, with ``apb_ready`` low, and
then completes normally.

Reset during an APB access
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome of an access that a reset meets depends on the phase of the
handshake.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - phase when it asserts
     - outcome
   * - ``rst_n``
     - the acknowledge has reached the ``pclk`` side before the core's reset
       state
     - the access completes normally. A read returns the value from before the
       reset. A write was performed, and the reset then clears the register.
   * - ``rst_n``
     - the core's reset state reaches the ``pclk`` side first
     - the access completes with ``apb_slverr``. The register holds its reset
       value afterwards.
   * - ``presetn``
     - any
     - the access is dropped and never completes. A write may or may not take
       effect, and the register then holds either its old value or the complete
       new value, never a mix.

A testbench that cannot see the synchronizers must accept either ``rst_n`` row
for an access near the boundary, but never an OKAY read whose data differs from
the register's value before the reset.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - behaviour
   * - ``func``
     - 0
     - 0
     - normal operation at the clock frequencies of the specification (Clocks
       and sizes)
   * - ``shift``
     - 1
     - 1
     - the scan chains shift, both clocks at the scan shift frequency

With ``scan_mode`` high, ``rst_n`` and ``presetn`` bypass their synchronizers,
so they reset the flops directly, and every clock gate is enabled. Each chain
holds flops of one clock only, and a lockup latch sits where a chain crosses
between the top and a partition. Which chains belong to ``clk`` and which to
``pclk``, and their lengths, are set by scan insertion and listed with the
hand-off views. ``scan_en`` low with ``scan_mode`` high is the capture cycle of
a scan test. It is not one of the timed modes.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the outcome depends on an order that you cannot see at the
ports, the table says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two hits on the same bitmap word in consecutive cycles
     - The second takes the word from the scatter's one-entry bypass, because
       the macro cannot read a word while it writes it. Both bits are set. A
       hit two or more cycles later reads the written word from the macro.
   * - two collection hits on the two wires of one charge byte (an even wire
       and the odd wire above it) in consecutive cycles or with one cycle
       between them
     - The charge bypass supplies the byte, and both nibbles are kept.
   * - two collection hits on the same wire in one slice
     - The larger code is kept. The first collection hit on a wire in a slice
       overwrites whatever the nibble held from an older slice.
   * - scan or clear against the scatter on a bitmap port
     - The scan and the clear win and the scatter waits. ``hit_ready`` may
       fall while it waits. No hit is lost.
   * - the merger against the scatter on port 1 of a charge macro
     - The scatter wins and the merger waits. The points do not change, only
       their timing.
   * - an APB read of a counter against an update of that counter
     - The value read includes every update made before the ``clk`` cycle in
       which the core performs the read, and none made in that cycle or after.
   * - an APB read of ``POINTS_CUT`` against a cut
     - The rule of the row above applies. A point cut in ``clk`` cycle ``t``
       is in the value read if the core performs the read in cycle ``t+2`` or
       later, and not in it if the core performs the read in cycle ``t+1`` or
       earlier. Seen from the APB port, a cut counted before the access begins
       is always read and one made after the access completes never is. For a
       cut made during the access, the order is free.
   * - an APB write against ``rst_n``
     - The access ends by phase, as in `Reset during an APB access`_. The
       register holds its reset value after the reset in either case.
   * - an APB write against ``presetn``
     - The write may or may not land. The register holds its old value or its
       complete new value.
   * - a resync against words in flight
     - A word transferred up to the end of the ``clk`` cycle in which the core
       performs the write belongs to the old count and is handled before the
       resync closes the open slices. A word that waits at the hit port then
       is taken after the resync ends and is the first word of the new count.
   * - a hit to a ring slot that still belongs to an older slice
     - The hit waits, with ``hit_ready`` low, until the slot is free. It is
       never dropped.
   * - a hit sent after the marker that closed its slice
     - The hit is older than the base. It is counted in ``WORDS_OLD`` and
       dropped.
   * - a write to an offset against hits in flight
     - The new offset applies to the hits that the scatter handles after the
       core performs the write.
   * - a write to the tolerance bit against slices in flight
     - The new setting applies to the slices whose scan starts after the core
       performs the write.
   * - a write to ``CHARGE_MIN`` against a point being formed
     - If the core performs the write in ``clk`` cycle ``t``, ``CHARGE_MIN``
       holds the new value from cycle ``t+1``. A point judged in cycle ``t`` or
       earlier is judged against the old value, and one judged in cycle
       ``t+1`` or later against the new value. A point that waits in the
       divider behind a full output stage is judged when it leaves, against
       the value held then. Seen from the APB port, every point judged
       before the access begins sees the old value and every point judged
       after ``apb_ready`` sees the new one. For a point judged during the
       access, the order is free.
   * - a cut point against a low ``point_ready``
     - While the output stage holds two sent points, the merger stops and
       every division in the divider keeps its stage, so a cut point waits in
       order like any point (specification, Merger). It is judged and dropped
       when its position quotient reaches the divider's output while the
       output stage has room. That is the second cycle after the transfer that
       empties the spare at the earliest, and one cycle later for each empty
       stage ahead of it in the divider. ``POINTS_CUT`` counts it two cycles
       after that. While the output stage has room, a cut point behind sent
       points is dropped as soon as it leaves the divider, without waiting for
       ``point_ready``.
   * - ``rst_n`` against a point that waits to be cut
     - The reset clears the merger's pipeline, so the point is neither sent
       nor counted. ``CHARGE_MIN`` and ``POINTS_CUT`` return to 0, and no
       point is cut until you write ``CHARGE_MIN`` again.
   * - ``presetn`` alone against a point that waits to be cut, with
       ``CHARGE_MIN`` set
     - The core is not reset. ``CHARGE_MIN`` keeps its value, the point is cut
       and counted, and ``POINTS_CUT`` goes on counting. If a write of
       ``CHARGE_MIN`` is in flight when ``presetn`` asserts, the threshold is
       its old value or the complete new one, as for any APB write against
       ``presetn``, and cuts follow whichever value it holds.

The core performs an APB access at some point between the access's setup
phase and its completion, so which hits and slices a configuration write
reaches is not defined at the ports. For a defined result, change the offsets
and the tolerance only while the block is idle, with no hit sent since the last
marker and every closed slice scanned. If every point must be judged against
one threshold, write ``CHARGE_MIN`` only while no closed slice is left in the
merger.
