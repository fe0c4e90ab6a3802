# Torbernite-HCM

Torbernite-HCM is a hit coincidence matcher for one readout sector of a
three-plane wire TPC. It takes hits from the two induction planes and the
collection plane (256 wires each), keeps them in a bitmap ring of 32 time
slices, ANDs each collection wire against the crossing induction wires, joins
coincident runs across wires into clusters and sends one 64-bit space point per
cluster with charge-weighted centroids. It is a hierarchical sky130hd block at
80 MHz: the top `hcm` with seven SRAM macros, and the hardened partition
`hcm_partition`, placed four times.

![Top level after routing](runs/hcm_final.png)

The top after routing, as a map of cell density with the fill cells counted:
the four partitions in the west column, the hub strip east of them, the three
bitmap macros in a column and the four charge macros below them and under the
notch (run R3 in runs/README.rst). The routed partition is in
runs/hcm_partition_final.png.

## Status

Both levels are routed to GDS by `make`, and the full sign-off has run on
both, in both modes and at the three corners with extracted parasitics (runs
S1 to S3), so this is a first complete pass. Neither level is signed off: the
partition's last run is OPEN (port skew and slow-corner slews) and the top's
fails. Every miss is listed in signoff/pending with its figure, and
runs/S1_first_signoff.rst gives the cause and the fix of each. The outline is
2,430 by 2,600 um, which holds the partition at 51% utilization. Each figure
below names its run (runs/README.rst) and the commit it was made from.
Figures that rest on the SRAMs' timing are estimates, because the macros have
typical-only views.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | 12.5 ns, slack >= 0 | extracted: partition +0.065 ns; top -1.374 ns, 367 endpoints in the merger's table search | S1 at 5a42b07, S2 at 476aa42 | partition met; top open |
| hold at ff_n40C_1v95 and tt_025C_1v80, 50 ps uncertainty | slack >= 0 | partition +0.033 ns; top -0.042 ns (6 endpoints in the merger) | S1, S2 | partition met; top open |
| APB clock, scan shift | 25 MHz, 20 MHz | timed in both modes at every corner; partition passes both; the top's misses are the same in both modes | S1, S2 | with the top's timing |
| port delays (hits, points, APB) | 5.0, 6.25, 16 ns | every item of `constrained` passes at both levels | S1, S2 | met |
| throughput, `bench_cycles_per_slice` | at most 8 | 8.000 (sweep across the sector 8.323, no goal) | S2 at 476aa42 | met |
| slice close to window load | at most 13 cycles | 12 (RTL assertion, every bench run) | B1 at e02f046 | met |
| partition cells (WIRES_PER_CYCLE 8) | about 18,000 planned | 19,616 after synthesis | S1 at 5a42b07 | recorded |
| top cells | about 17,000 planned | 25,220 after synthesis (25,171 after commit 9707902) | S2 at 476aa42, G1 | recorded, over plan |
| partition utilization | 50% | 51.2% on the routed partition (45.6% placed) | R2 at 5a42b07, own check in S2 | met |
| channels between partitions | at most 40 um | 40.0 um | own check in S2 | met |
| tap arrivals | within 0.15 ns | 0.013 ns at slow, 0.004 ns at fast (flat, extracted) | own check in S2 | met |
| insertion delay | at most 6.0 ns | 5.249 ns at slow (flat, extracted) | own check in S2 | met |
| skew across both levels | at most 0.7 ns | 0.661 ns at slow, 0.216 ns at fast (flat, extracted) | own check in S2 | met |
| clock-pin slew at typical | 150 ps (sign-off) | partition 144 ps; top 174 ps on 18 merger registers | S1, S2 | top open |
| hold buffers | under 8% of cell area | partition 0.70%, top 0.18% | own check in S2 | met |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | partition 0.007%; top not computed (split supply at one H-tree buffer) | S1, S2 | top open |
| RTL coverage | 90% of lines and of branches | partition runs 100% and 100%; top passes | S1, S2 | met |
| scan chains | 4 per partition, 8 at the top, no mixed clocks, lockup latches between levels | partition 4 x 889 flops; top 7 on clk (2,685 each, through the partitions' chains behind 16 lockup latches) and 1 on pclk (63); every chain shifts its pattern out unchanged | R3 at 5a42b07 | met |
| no unknown control output after reset (four-state) | none | none over 345 clk cycles | C2 at 791af6c | met on RTL |
| mutants | 26 of 30, 14 of 20 caught | top passes; partition 29 of 30 (25 of 30 before its own testbench run) | S2, S3 at 2ca978b | met |
| any power-up state (gate-level simulation) | every run passes from random starts | top 20 of 20; partition 22 of 22 (0 of 20 before commit 9707902) | S2, S3 at 2ca978b | met |

## RTL freeze

The RTL is frozen from commit 525d575, which registers the merger table's
decision a cycle ahead of its write (the change that run S2 called for: the
table search to the entries' clock-gate enables missed setup by 1.374 ns).
Coverage on that RTL is 100% of lines and 99.2% of branches at the top, and
100% and 100% at the partition, in CI. The floorplan that goes with it: the
top's outline is 2,430 by 2,600 um with a notch of 850.5 by 1,040 um, and
the partition's outline 703.8 by 603.84 um (694.6 by 592.96 um of core),
which holds the partition near 50% utilization (51.2% routed in run R2).
A later change to rtl/ needs a reason from a report, a review finding or a
failing test, written in its commit message.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), Yosys with read_slang, OpenROAD and its `sta`,
Verilator 5, Icarus Verilog, GNU make and Python 3. The sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros is read from `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs the model's self-test, regenerates the test cases and compares them
with the committed ones, runs the testbench, coverage and the mutants through
`signoff run --only lock,design,bench`, `--only coverage` and `--only mutants`, synthesizes and
places both levels, holds them to the floorplan and scan targets with
`scripts/check_floorplan.tcl` (and shows that check failing on three bad cases),
runs `signoff run --early` on the placed partition and on the top's
synthesized netlist, and runs the project's two simulations: a four-state
Icarus run in which no control output may be unknown after both resets
(`scripts/sim_reset.sh`), and a scan shift through every chain of both placed
netlists (`scripts/sim_scan.py`). Each of the project's checks is also run
once on a bad input and must fail. `make` alone builds both levels through placement, with
`THREADS` (default 8) pinning the thread count of every tool.

The sign-off is

    make signoff

It builds the partition to GDS and its routed views, and the top to GDS (its
clock tree and routing read the globally routed partition's views, so they
run while the partition is routed in detail, and its timing ECO and final
stage the routed partition's), then runs `signoff run` in full
on `hcm_partition` and then on `hcm` with `--record`, the project's own
checks (`make own-checks`: flat timing of both levels from their final
netlists and extraction in both modes, tap arrivals, insertion delay and skew
across the levels, clock-path slew, hold-buffer share, partition utilization
and channels, each also run on a bad input), and both simulations. Items that
are not met yet stand in signoff/pending with their figures. On 8 threads the
partition takes about two hours to route and the top about one.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the Verilog RTL, one module per file |
| tb/ | the top-level testbench, and the SRAM models of the four-state simulation |
| model/ | the reference model and the case generator |
| tests/ | the model's self-test and the generated cases |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library (lib/) and each level's setup, floorplan and clock files |
| scripts/ | the floorplan check, the reset and scan simulations, and the view and picture scripts |
| signoff/ | the sign-off configurations and the specification's locked limits |
| doc/ | specification, interface, floorplan, budgets, integration notes, design review |
| runs/ | the table of runs, their records, report excerpts and layout pictures |
