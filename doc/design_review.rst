Torbernite-HCM design review
============================

The plan of Torbernite-HCM was reviewed against the requirements by working
concrete cases through it: area and pins against the floorplan, timing budgets
across the two levels and the corners, the clock and power plans, and the
design's own hazards. Each row below is a fault shown by its failing case,
with the fix now in the specification and the test or run that covers it.
Rows R and M come from the review of the first plan. Rows S1 to S4 are the
cases of the second review, made on the revised plan, that held, and rows S5
and S6 come from the implemented design.

Tests are runs of the top-level testbench (``tb/hcm_tb.sv``), which the
sign-off's bench check and CI run, named by their ``test=`` argument. The
floorplan check is ``scripts/check_floorplan``. Runs named S come from the
full routed run, in the table of runs. The table maps each case to its coverage and records no
results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Partition 1 fills its run queue before its last step and never sends
       its last wire's row. Partition 0 cannot finish its slice, and the
       merger, which drains queue 0 first, waits for ever.
     - serious
     - Both edge rows come from dedicated taps in the first step, are sent
       then and are held for the slice.
     - ``test=boundaries``
   * - R2
     - With partitions 1 and 3 mirrored, a track across wires 62 to 65 sets the
       reversed bit of the edge row. Partition 0 sees no neighbour and the
       track gives two points.
     - serious
     - No partition is mirrored. All are R0 in wire order and the links run
       straight.
     - ``test=boundaries``, floorplan check (each ``in[p]`` opposite the
       neighbour's ``out[p]``)
   * - R3
     - With partition 1 in descending order, a track on wires 125 to 130
       closes at 125 before partition 2's run on 128 arrives, and gives two
       points.
     - serious
     - As R2. Runs reach the merger in global wire order.
     - ``test=boundaries``
   * - R4
     - A hit at t+32 after marker t lands in slice t's bitmap, or overwrites a
       charge code that the merger has not read, while slice t is scanned or
       merged. A held ``point_ready`` does the same across the ring.
     - serious
     - Each slot has a state. A word whose slot still belongs to an older
       slice waits with ``hit_ready`` low.
     - ``test=ring``
   * - R5
     - A merger that forms one point per 8 cycles falls behind a slice with a
       dozen runs. The scan and the clear hold the bitmap ports for part of
       every slice, so one hit per cycle cannot be sustained.
     - serious
     - The merger takes a run every cycle and a pipelined divider forms the
       centroids. The throughput figure is the drain rate of a backlog of
       light slices, and the sustained hit rate is stated. Bursts wait in the
       ring behind ``hit_ready``.
     - ``test=workload`` (figure), ``test=ring`` (one hit per cycle, no loss)
   * - R6
     - A run on wire 64 merges a cluster on wires 49 to 63 with one on 65 to 78
       into 30 wires, which overflows the wire count and the summed charge. A
       run that meets two clusters on one wire counts that wire twice.
     - serious
     - Clusters are never merged, hold one run per wire and are cut at their
       span limit. Decoded charges are bounded so that the sum fits its field.
     - ``test=boundaries``
   * - R7
     - The last collection hit before a marker waits for a charge port that
       the merger uses for the previous slice, so the windows load late.
     - serious
     - The scatter has priority on the charge macros' port 1, and the charge
       read-modify-write runs a cycle behind the bitmap's, so the scan start
       depends on bitmap writes alone.
     - ``test=latency``, scan unit assertion
   * - R8
     - ``rst_n`` clears the acknowledge after the first ``pclk`` synchronizer
       flop has caught it, and clears the read data. The read completes OKAY
       with zero or metastable data.
     - serious
     - The read-data register has no reset, the core's reset state is
       synchronized into ``pclk``, and the outcome is defined by phase.
     - ``test=core_reset``
   * - R9
     - With the top's registers balanced to the taps, the partitions'
       registers arrive past the skew limit at the slow corner, and many
       window bits miss hold at the fast corner.
     - serious
     - The top's tree is balanced to the tap arrival plus the partition's own
       insertion delay.
     - cross-level skew script (``make clock-levels``) and flat hold timing
       at the fast corner (``make flat-timing``), runs S2 and S4
   * - R10
     - The row of wire 0 reaches the neighbour one cycle after the neighbour
       has encoded its first group.
     - serious
     - The dedicated taps load the link flops directly in the first step, so
       the row arrives with the second group's first row, which the encoder
       waits for anyway.
     - ``test=boundaries``
   * - M1
     - With tolerance on, partition 0 at Y63 and position 0 needs V wire 64,
       which lies outside its window. Partition 1 has the mirror case.
     - minor
     - The scan widens U and V over the whole plane before the windows are
       cut.
     - ``test=boundaries``
   * - M2
     - A hit finder that restarts its tick count from a high value has every
       word counted old for tens of milliseconds.
     - minor
     - A resync bit makes the next word set the base.
     - ``test=ring``
   * - M3
     - A write aborted by ``presetn`` may still land, because its request may
       already be in the core's synchronizer.
     - minor
     - None in the logic. The outcome is free and is stated so.
     - ``test=apb_reset``
   * - M4
     - A marker that closes two slices loads the second slice's windows later
       than the latency bound allows.
     - minor
     - The bound holds when the scan and the partitions are idle and no other
       closed slice waits, and the assertion states that condition.
     - ``test=latency``, scan unit assertion
   * - M5
     - The planned partition outline holds the estimated cells just under the
       utilization target before taps and margins, so it will exceed it.
     - minor
     - The partition size follows the first synthesis, with room to grow
       before the outline must grow.
     - first synthesis cell count, floorplan check
   * - M6
     - The macros have pins on every face, and a macro flush with the core
       edge buries a port.
     - minor
     - Routing room beside each face with pins, and no rows in gaps too
       narrow for taps.
     - floorplan check, placement check
   * - M7
     - The longest window bus is longer than the plan's budget.
     - minor
     - The budget covers the longest bus.
     - placed timing at the slow corner
   * - M8
     - A receiver that waits on the valid bit of an unconnected end link
       stalls.
     - minor
     - ``low_in`` of ``u_partition_0`` and ``high_in`` of ``u_partition_3`` are
       tied to a valid all-zero row.
     - ``test=boundaries``
   * - S1
     - After a resync, the slices of the old count stay open, and the hit port
       then hangs.
     - serious
     - On resync, ``hit_ready`` goes low and every open slice is closed in
       tick order. The next word sets the base only when every slot is free.
     - ``test=ring``
   * - S2
     - A partition that is still encoding takes its neighbour's row from the
       wrong slice once the neighbour has loaded the next window.
     - serious
     - The link rows are loaded in the first cycle after every window load,
       even when the partition is stalled, and ``high_in`` is copied when the
       second group is taken, so the last group is encoded from that copy.
     - ``test=boundaries``
   * - S3
     - ``presetn`` during a write that the core is taking can change the held
       access, so the core writes a mix of old and new values.
     - serious
     - The held access register has no reset and is loaded only when an
       access starts. Only the request and control flops are reset.
     - ``test=apb_reset``
   * - S4
     - A 10% derate does not bring the macros' typical timing to the slow
       corner.
     - serious
     - The macros' delays and checks are scaled by the slow-to-typical ratio
       of the kit's standard cells, with OCV on top, and by the fast-to-typical
       ratio for hold.
     - placed and signed-off timing at the slow corner (the constraints'
       macro derate)
   * - S5
     - The merger drops the low adjacency flag, and the partition's only use
       of ``low_in`` is that flag, so the ``high_out`` rows and the low-contact
       logic carry nothing that reaches a port. A run with both flags clear
       still closes the oldest cluster with *table full* when 8 are open.
     - moderate
     - A run whose ``low`` and ``high`` flags are both clear forms its own
       cluster without a table entry (specification, Clustering, step 3), so
       it never closes another cluster. The merger carries the low flag into
       its run buffer.
     - ``test=boundaries`` (the isolated-run and pushed-out-run slices of
       ``boundary_table_full``), the model's unit test of an isolated run with
       8 clusters open, and the top's mutant of a low-flag bit, now killed
   * - S6
     - A word taken before a resync write that still waits in the skid buffer,
       for its slot or behind a full ring, is handled first after the resync
       and sets the new base to its old tick. Every word of a new count in the
       other half of the tick range is then counted old and dropped.
     - serious
     - Words taken up to the cycle in which the core performs the write
       belong to the old count and are handled before the resync closes the
       open slices. ``hit_ready`` is low from that cycle, and the first word
       taken after every slot is free sets the base (specification, Resync).
     - ``test=resync_in_flight`` (cases ``resync_stalled`` with
       ``point_ready`` held low, and ``resync_queued`` with a hit queued
       behind 32 scans)

Review of the isolated-run change
---------------------------------

The change of row S5 was reviewed against the requirements and the
specification alone, by a reviewer who had not written it, with the RTL diff,
the model and a merger testbench of the reviewer's own: random slices with
long tracks, isolated runs, runs at the partition boundaries and at wires 0
and 255, and random stalls of the run queues, the charge grant and
``point_ready``, about 165,000 runs against the model. Every point matched, and
the old RTL against the new model failed at the first table-full slice.

These points held: the rule is consistent with the rest of Clustering (order
of closes, the 8 entries, the *span* flag, the end of slice); no open cluster
can take an isolated run, since the overlap test of step 2 implies the run's
low flag, also at wire 0 and at the partition boundaries; the model follows
the rule exactly; the low bit travels with every other field through the run
buffer's head and spare registers, so it is never older than the high flag;
the close queue sees one close where it saw two; no new state needs a reset;
and the new logic adds no level to the table search (19 generic gate levels
before and after, a generic mapping, not sky130 timing).

Two findings changed the specification. The symmetry sentence of "Runs and
adjacency flags" named the flags the wrong way round, and now says which run
has which flag. The rule is narrower than its reason: a run whose high flag
is clear and which joins nothing also needs no entry, but it may join, so it
still takes steps 2 and 3; the specification now says so. The review did not
check the partition's forming of the low flag, sky130 timing, scan, or reset
during traffic in simulation.


Review of the charge cut (release 1.1)
--------------------------------------

The charge cut of register map revision 2 (``CHARGE_MIN``, ``POINTS_CUT`` and
``ID`` 0x48434D02) changes the merger's output and the register map, so it was
reviewed against the requirements, the specification and the interface
description alone, by a reviewer who had not written it, with the RTL patch.
The reviewer simulated the patched RTL against release 1.0's RTL with a
testbench of the reviewer's own (Icarus, behavioural models of the clock gate
and the macros). Two faults were shown, both in the documents:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With ``CHARGE_MIN`` 300 and ``point_ready`` held low, the transfer that
       empties the spare is in cycle 463 and the waiting cut point is dropped
       in cycle 465, not in 464 as the interface description said: every
       division keeps its stage while the merger is stopped. With an empty
       stage ahead of it, the drop came in cycle 489 after a transfer in 486.
     - moderate
     - The interface description and the specification (Merger) now say that
       a cut point is judged when its position quotient leaves the divider
       with room in the output stage, at the earliest the second cycle after
       that transfer, one cycle later for each empty stage ahead of it.
     - ``test=charge_cut_stall``
   * - C2
     - Reads of 0x014 and 0x038 and a write of 0x014 end with ``apb_slverr``
       in release 1.0 and complete in revision 2, while the specification said
       that ``CHARGE_MIN`` at 0 behaves as release 1.0 at every port.
     - minor
     - The specification (Points) limits the claim to the hit and point ports
       and the release 1.0 registers other than ``ID``, and names the new
       accesses.
     - ``test=apb``

These points held in the reviewer's simulation: the register map (``ID``, both
reset values, ``CHARGE_MIN`` taking ``wdata[15:0]`` alone, ``apb_slverr`` on a
write of 0x038 or ``ID`` and on the unmapped words around the new ones); the
cut at the boundary (``Q`` equal to ``CHARGE_MIN`` is sent, one above is cut,
on one- and two-wire clusters, and a random stream cut at six thresholds gave
release 1.0's points with ``Q`` at or above the threshold, in order);
``CHARGE_MIN`` at 0 gave release 1.0's point port cycle for cycle on three
random streams and the throughput run; 8.0 cycles per slice with every point
cut, also with ``point_ready`` held low; ``POINTS_CUT`` two cycles after the
cut; a ``CHARGE_MIN`` write against the points judged around it; and a core
reset and an APB reset with a cut point waiting. The testbench runs that
cover these are ``test=charge_cut`` and ``test=charge_cut_stall``. The
reviewer did not simulate scan, a ``CHARGE_MIN`` write in flight against
``presetn``, ``rst_n`` in each phase of an access to the new registers, or
netlist timing of the new comparator.
