Torbernite-HCM design review
============================

The plan of Torbernite-HCM was reviewed against the requirements by working
concrete cases through it: area and pins against the floorplan, timing budgets
across the two levels and the corners, the clock and power plans, and the
design's own hazards. Each row below is a fault shown by its failing case,
with the fix now in the specification and the test or run that covers it.
Rows R and M come from the review of the first plan. Rows S are the cases of
the second review, made on the revised plan, that held.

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
