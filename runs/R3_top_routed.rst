R3: the top routed, with the partitions' chains joined
======================================================

The top was placed again on the 2,430 um outline, with the partitions' scan
chains joined into its own, and taken through its clock trees, routing, the
ECO stage and GDS. Its back end read the views of the globally routed
partition (``build/hcm_partition/early``, commit 5a42b07), so that it ran
while the partition was routed in detail. Timing is at ss_100C_1v60 (setup)
and ff_n40C_1v95 (hold); the SRAMs' figures are estimates from their
typical-only views.

Placement and scan
------------------

Every clk chain is 2,685 flops long and runs through two or three partition
chains, each entered through a ``dlxtn_1`` lockup latch (16 in all)::

    scan: hcm_partition has 4 chains of 889, 889, 889, 889 flops in build/hcm_partition/3_place.odb
    scan: tie net scan_out[0] renamed tie_low
    scan: chain 0 on clk, 907 flops at the top, 2 segments (u_partition_0/0 u_partition_0/1, 1778 flops), 2 latches, length 2685
    scan: chain 1 on clk, 18 flops at the top, 3 segments (u_partition_0/2 u_partition_0/3 u_partition_1/0, 2667 flops), 3 latches, length 2685
    scan: chain 7 on pclk, 63 flops
    scan: 16 lockup latches (sky130_fd_sc_hd__dlxtn_1)
    place: worst setup slack 0.159 ns, TNS 0.000 ns at the slow corner

The first clock-tree run stopped in the balancing step (``invalid command
name "NULL"``): the balance looked for a ``CLK`` pin on every register, and a
latch's clock pin is ``GATE_N``. The balance now reads either.

Clock trees
-----------

With the routed partition's views not yet written, the top's tree was balanced
to the tap arrival plus the globally routed partition's insertion delay
(2.092 to 2.541 ns at slow)::

    cts: taps at slow u_partition_0 1.624, u_partition_1 1.624, u_partition_2 1.623, u_partition_3 1.624, mean 1.624 ns, spread 0.001 ns (limit 0.15)
    cts: at slow, skew across both levels 0.449 ns (limit 0.70), insertion delay 4.165 ns (limit 6.00)
    cts: worst setup slack 0.072 ns, TNS 0.000 ns at the slow corner
    cts: worst hold slack 0.080 ns, TNS 0.000 ns at the fast corner

Routing
-------

Global routing had no overflow; its estimate read +0.081 ns of setup slack and
a tap spread of 0.162 ns, because the global router's own paths for the
H-tree differ. Detailed routing follows the H-tree's own met4 and met5 guides
and reached no marker after 13 iterations (23,993 at the first). The diodes
of the one antenna round then took another 17 iterations to route clean, 57
minutes in all on 7 threads. After that round 50
nets still break the antenna rules; the stage runs one round only.

Extraction
----------

Extraction at the ECO stage showed setup far below the estimate::

    eco: routed layout, worst setup -1.370 ns at slow, worst hold -0.041 ns at fast
    eco_before: worst setup slack -1.370 ns, TNS -123.672 ns at the slow corner

The worst paths run from the merger's head pointer through the table logic to
the enable of a table entry's clock gate: 11.5 ns of logic from the register
at 5.06 ns to the gate at 16.53 ns, where the gate's clock pin, high in the
tree, leaves 10.1 ns. Many weak cells on these paths drive 0.03 to 0.06 pF
with slews of 0.6 to 1.0 ns. The estimate used before routing (met2 and met3
wires) missed the extracted load by enough to hide 1.45 ns. The ECO's repair
stopped on RSZ-0074 (the incremental global route of one net reached only one
of its two pins) after 7 resizes, so the ECO stage runs no round at the top
for now, and the misses stand.

The final stage's report, with both levels' taps at their extracted arrival::

    final: taps at slow u_partition_0 1.971, u_partition_1 1.977, u_partition_2 1.971, u_partition_3 1.964, mean 1.971 ns, spread 0.013 ns (limit 0.15)
    final: at slow, skew across both levels 0.806 ns (limit 0.70), insertion delay 4.863 ns (limit 6.00)
    final: at fast, skew across both levels 0.307 ns (limit 0.70), insertion delay 1.774 ns (limit 6.00)
    final: worst setup slack -1.370 ns, TNS -125.570 ns at the slow corner
    final: worst hold slack -0.041 ns, TNS -0.082 ns at the fast corner
    final: 54 hold cells, 546 um2, 0.18% of 305169 um2 of cells (limit 8.0%)

That skew figure counts the partitions' registers from the early views' insertion
delay; the project's clock check reads both levels' extraction instead (see
the sign-off record).

What follows
------------

The merger's table enables need a register stage (an RTL change), or the
table logic must be restructured, before the top can close at the slow
corner. The flow's parasitics estimate must be calibrated against extraction
at both levels, so that repair before routing aims at the real loads. The
antenna loop at the top needs more than one round.
