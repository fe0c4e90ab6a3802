# Torbernite-HCM

Torbernite-HCM is a hit coincidence matcher for one readout sector of a
three-plane wire TPC. It takes hits from the two induction planes and the
collection plane (256 wires each), keeps them in a bitmap ring of 32 time
slices, ANDs each collection wire against the crossing induction wires, joins
coincident runs across wires into clusters and sends one 64-bit space point per
cluster with charge-weighted centroids. It is a hierarchical sky130hd block at
80 MHz: the top `hcm` with seven SRAM macros, and the hardened partition
`hcm_partition`, placed four times.

![Top level after placement](runs/hcm_place.png)

The top after placement: the four partitions in the west column, the hub strip
east of them, the three bitmap macros in a column and the four charge macros
below them and under the notch (run P2 in runs/README.rst).

## Status

The RTL, the testbench and both levels through placement are done. The first
clock trees are built and the partition routes globally; detailed routing,
GDS and the full sign-off are not done yet, so the block is not signed off. Each figure below names its run (runs/README.rst) and the
commit it was made from.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | 12.5 ns, slack >= 0 | placed, ideal clocks: partition +0.330 ns, top +0.326 ns | P1, P2 at e02f046 | placement only; routed timing open |
| hold at ff_n40C_1v95, 50 ps uncertainty | slack >= 0 | not run | | open |
| APB clock, scan shift | 25 MHz, 20 MHz | constrained; not timed after placement | | open |
| port delays (hits, points, APB) | 5.0, 6.25, 16 ns | in the SDC; early sign-off PARTIAL (no failure) | E1 at e02f046 | checked before routing |
| throughput, `bench_cycles_per_slice` | at most 8 | 8.000 (sweep across the sector 8.323, no goal) | B1 at e02f046 | met |
| slice close to window load | at most 13 cycles | 12 (RTL assertion, every bench run) | B1 at e02f046 | met |
| partition cells (WIRES_PER_CYCLE 8) | about 18,000 planned | 19,616 after synthesis (14,428 at 4) | S1 at e02f046 | recorded |
| top cells | about 17,000 planned | 25,231 after synthesis | S1 at e02f046 | recorded, over plan |
| partition utilization | 50% | 49.1% at floorplan, 52.8% placed, 57.0% at global route | P1 at e02f046, R1 at fb91da5 | open: the partition must grow |
| channels between partitions | at most 40 um | 40.0 um | P2 at e02f046 | met |
| insertion delay, tap spread, skew across levels | 6.0 ns, 0.15 ns, 0.7 ns | after the first trees, estimates: 4.61 ns, 0.001 ns, 0.286 ns at slow (the flat estimate reads the top 0.367 ns late, see R1) | R1 at fb91da5 | open until routed and flat-checked |
| hold buffers | under 8% of cell area | before routing: partition 0.81%, top 0.54% | R1 at fb91da5 | open until routed |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | not run | | open |
| RTL coverage | 90% of lines and of branches | lines 100%, branches 99.2% | B1 at f0a3b60 | met |
| scan chains | 4 per partition, 8 at the top, no mixed clocks | partition 4 x 889 flops; top 7 on clk (651 to 655), 1 on pclk (63); every chain shifts its pattern out unchanged | C2 at 791af6c | met at placement; chains between levels open |
| no unknown control output after reset (four-state) | none | none over 345 clk cycles | C2 at 791af6c | met on RTL |
| mutants | 26 of 30, 14 of 20 caught | 27 of 30 and 19 of 20; 4 survivors, each argued in runs/B1_bench.rst | B1 at f0a3b60 | met |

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
