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

The top after routing in run R16 (a diode beside each partition input): the
density of its logic cells, without fill, tap and diode cells, with the four
partitions in the west column (green), the hub strip east of them, the three
bitmap SRAMs in a column and the four charge SRAMs beside them and under the
notch (blue), and the pins in red (inputs) and cyan (outputs), as run R16 drew
it. The partition after routing, as run R16 drew it, is in
runs/hcm_partition_final.png.

## Antennas across the partition edge (run R16)

Run R15's GDS, read with the metal and gates inside the partitions and the
SRAMs, breaks the antenna rule on ten nets into the partitions, which
`check_antennas` and sign-off S15 did not see: `high_in[20]` and `high_in[23]`
of three partitions on met2 (up to 514 against the limit of 400) and four
`window_data` inputs on met3 (up to 537). The abstract counted the top's metal
against the partition's gate but not the partition's own metal between the
pin and that gate, which reaches tens of microns on many inputs. The flow
now puts a diode beside each of the partition's 714 input pins inside the
partition, before any route, and the abstract gives each input the gate area
of the partition's cells on its net and no pin a diffusion area, since the
partition's drivers and diodes join their pins through its own metal.

Sign-off's `antenna` check reads the partitions and the SRAMs only through
their LEF abstracts, as its help says, so the project has its own check of
the GDS: `make gds-antennas` (`scripts/gds_antennas.py`) reads each level's
GDS through every cell and macro in it and holds each net of met1 to met5 to
the technology LEF's side-area rule, counting a gate, driver or diode for a
metal only where that metal or a lower one joins it. It fails on a copy of
the partition's GDS with a 3 mm wire on `high_in[20]` (`make
gds-antennas-bad`) and on two of its four small cases (`make
gds-antennas-cases`, in CI). li1 and the cut layers are not checked.

Run R16 (runs/R16_partition_antennas.rst) laid both levels out to GDS with
the diodes into an empty build folder, with `make` at `THREADS=8` from the
files of commit 8fbed66: the partition with every stage, and the top with
`TOP_VIEWS=early`, that is, its tree and routing on the globally routed
partition's views and its ECO, mend and final stage on the routed
partition's views (the top's tree then stands 0.091 ns before the
partitions' registers at slow, and the skew across both levels is 0.635 ns
against 0.70 in flat timing). A top with `TOP_VIEWS=routed`, `make`'s
default, was not built from these files. `make gds-antennas` passes on both
levels' GDS, with no net over the limit: on the top the highest ratios are
399.8 against 400 on met1, 396.6 on met2, 399.0 on met3 (inside a
partition), 379.5 on met4 and 9,949.6 against 11,600 on met5. The ten nets
now join the partition's input diode, whose diffusion raises their limit to
2,948 to 3,296; the nearest to its limit is `u_partition_2/window_data[261]`
at 1,621.2 against 2,947.8 on met3, and run R16's record lists each. Sign-off
S16 (with `--record`) gives `SIGNOFF PASS hcm_partition` (27 passed) and
`SIGNOFF PASS hcm` (30 passed), and `make own-checks` passes on these
layouts.

Figures of run R16 (sign-offs S16 of both levels, flow of commit 8fbed66,
top built with `TOP_VIEWS=early`; estimates where they rest on the SRAMs'
typical-only views):

| target | limit | measured | state |
|---|---|---|---|
| core clock at ss_100C_1v60 | slack >= 0 | top +0.067 ns (S16), from `u_bitmap_y` read data to `u_scatter.u_charge.capture_repeated`; flat +0.072 ns at slow, +3.850 ns at fast (R16 own checks); partition +0.230 ns (S16) | met |
| hold at ff_n40C_1v95 and tt_025C_1v80 | slack >= 0 | top +0.027 ns (S16); flat +0.032 ns at fast, +0.270 ns at slow (R16 own checks); partition +0.030 ns (S16) | met |
| scan shift | 20 MHz | flat shift setup +16.487 ns at slow, hold +0.032 ns at fast (R16 own checks) | met |
| throughput, `bench_cycles_per_slice` | at most 8 | 8.000 (sweep 8.323), S16 | met |
| top cells | about 17,000 planned | 27,369 after synthesis (S16's count) | recorded, over plan |
| tap arrivals | within 0.15 ns | 0.009 ns at slow, 0.003 ns at fast (R16 own checks, flat, extracted) | met |
| insertion delay | at most 6.0 ns | 5.146 ns at slow midway (5.403 ns late), 1.845 ns at fast (R16 own checks) | met |
| skew across both levels | at most 0.7 ns | 0.635 ns at slow, 0.181 ns at fast (R16 own checks, flat, extracted) | met |
| clock-pin slew at typical | 150 ps | 129.6 ps at the top's worst register clock pin (S16 `clocks`) | met |
| slew and capacitance limits | Liberty and SDC | none over at any corner, both modes (S16 `electrical`, both levels) | met |
| DRC and LVS | clean | clean at both levels (S16) | met |
| antenna rules | none broken | none at either level to sign-off (S16); none in either level's GDS read through the partitions' and SRAMs' own metal and gates (`make gds-antennas`, R16; li1 and the cut layers not checked) | met |
| hold buffers | under 8% of cell area | top 0.13% (46 cells), partition 0.63% (136), R16 own checks | met |
| static IR drop | 2.0% at the top | 0.274% on `VGND`, 0.251% on `VPWR` (S16, estimate) | met |
| RTL coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% of lines, 99.2% of branches; 29 of 30 and 19 of 20 (S16) | met |
| power at tt_025C_1v80 | reported | 76.9 mW with the partitions, partition 2.90 mW (S16; SRAM power an estimate) | recorded |

## The resync mend, laid out anew (runs R14 and R15)

A resync written while a word taken before it still waited for its ring slot
set the new count's base to that word's old tick, so a new count in the other
half of the tick range was dropped as old (design review row S6). The mend
(commit 587dcd0) handles every word taken up to the write first, then closes
the open slices (specification, Resync), and `test=resync_in_flight` checks
it. The flow now repairs and reports hold at ff_n40C_1v95 with that corner's
SRAM derates (constraints/hcm.sram.sdc). The register map is unchanged, and
`ID` still reads 0x48434D01.

Both levels were laid out anew into an empty build folder, stage by stage at
`THREADS=8`, from the files of commit 52ee6d5 (run R14,
runs/R14_resync_layout.rst). Its top failed sign-off S14 on five `pclk` pins
over the slew limit and one npc.2 fault. A new stage after the ECO, the mend
(`flow/hcm/mend.tcl`, commit 8022e95), puts repeaters halfway to the far
leaves of clock nets over 0.70 ns of slew, gives the named cell a site of room,
and repairs hold once more on its own extraction (run R15,
runs/R15_mend.rst). Sign-off S15 (with `--record`) on run R15's top gives
`SIGNOFF PASS hcm` (30 passed), and S14 on the partition, which the mend does
not touch, `SIGNOFF PASS hcm_partition` (27 passed); signoff/pending no longer
exists.
`make signoff-release` (`signoff run --release` into folders of their own)
then passed on both levels: `SIGNOFF PASS hcm_partition` (28 passed) and
`SIGNOFF PASS hcm` (31 passed).

Figures of run R15 and sign-off S15, flow of commit 8022e95 (estimates where
they rest on the SRAMs' typical-only views):

| target | limit | measured | state |
|---|---|---|---|
| core clock at ss_100C_1v60 | slack >= 0 | top +0.108 ns (S15), from `u_bitmap_y` read data to `u_scatter.u_charge.capture_repeated`; flat +0.115 ns at slow, +3.809 ns at fast (R15 own checks); partition +0.432 ns (S14) | met |
| hold at ff_n40C_1v95 and tt_025C_1v80 | slack >= 0 | top +0.028 ns (S15); flat +0.031 ns at fast, +0.230 ns at slow (R15 own checks); partition +0.020 ns (S14) | met |
| scan shift | 20 MHz | flat shift setup +16.781 ns at slow, hold +0.031 ns at fast (R15 own checks) | met |
| throughput, `bench_cycles_per_slice` | at most 8 | 8.000 (sweep 8.323), S15 | met |
| top cells | about 17,000 planned | 27,369 after synthesis (S15's count) | recorded, over plan |
| tap arrivals | within 0.15 ns | 0.006 ns at slow, 0.002 ns at fast (R15 own checks, flat, extracted) | met |
| insertion delay | at most 6.0 ns | 5.229 ns at slow midway (5.491 ns late), 1.881 ns at fast (R15 own checks) | met |
| skew across both levels | at most 0.7 ns | 0.553 ns at slow, 0.185 ns at fast (R15 own checks, flat, extracted) | met |
| clock-pin slew at typical | 150 ps | 126.1 ps at the top's worst register clock pin (S15 `clocks`) | met |
| slew and capacitance limits | Liberty and SDC | none over at any corner, both modes (S15 `electrical`); partition none (S14) | met |
| DRC and LVS | clean | clean at both levels (S15 top, S14 partition) | met |
| antenna rules | none broken | none to sign-off (S15, S14), but the top's GDS read with the partitions' and SRAMs' own metal and gates breaks the rule on 10 nets into the partitions, up to 537 against 400 (run R16's record) | not met |
| hold buffers | under 8% of cell area | top 0.18% (66 cells), partition 0.65% (138), R15 own checks | met |
| static IR drop | 2.0% at the top | 0.274% on `VGND`, 0.251% on `VPWR` (S15, estimate) | met |
| RTL coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% of lines, 99.2% of branches; 29 of 30 and 19 of 20 (S15) | met |
| power at tt_025C_1v80 | reported | 76.9 mW with the partitions (S15; SRAM power an estimate) | recorded |

The project's own checks (`make own-checks`) passed on run R15's final
databases and extraction, and each failed on its bad cases as it must. The
scan shift simulation (`make sim-scan-final`) passed on both final netlists,
and `make handoff` wrote 16 files for each level from them. The bad-case and
reset simulations of `make signoff` ran too and behaved as they must, so every
part of `make signoff` ran once on these layouts, one target at a time. The budgets and the integration
notes give run R15's figures for the top (`make port-budgets`, `make
block-pins`, and `make clock-note`, which rewrote runs/clock_note.txt). Not
run: one `make signoff` from a clean checkout, since the layout was made stage
by stage. The global router leaves long clock nets that drive no register on
met1 to met3 although the floorplan sets met4 and met5 for them (run R15's
record); the mend's repeaters answer it on this layout, and its cause was not
found. The mend names one cell pair for the npc.2 fault; run R16's top keeps
this placement, and the same pair abuts there.

## Release 1.0

Release 1.0 is commit 98b4211. One `make signoff THREADS=8` on a clean
checkout of that commit (run R10, runs/R10_release_1_0.rst) built both levels
from the RTL to GDS, wrote the hand-off views, and ended with
`SIGNOFF PASS hcm_partition` and `SIGNOFF PASS hcm` (sign-off S10, with
`--record`). The project's own checks and both simulations passed in the same
run, and `signoff run --release` then gave `SIGNOFF PASS` on both levels (28
and 31 items). The block is signed off
at the specification's targets by `signoff`; its top's GDS was not read with
the partitions' own metal and gates, which run R16 found to break the
antenna rule on run R15's top. Release 1.0's RTL has the resync defect of
design review row S6, which the layout below mends.

The release run rebuilt every database of both levels byte for byte as the
stage-by-stage runs R7 (partition) and R9 (top) had written them, so the
sign-offs S7 and S9 and the figures below agree with it exactly. The GDS and
SPEF files differ from theirs only in their date stamps.

Each figure below comes from run R10 at commit 98b4211. Figures that rest on
the SRAMs' timing are estimates, because the macros have typical-only views.

| target | limit | measured in run R10 | state |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | 12.5 ns, slack >= 0 | partition +0.432 ns; top +0.352 ns (sign-off); flat across both levels +0.396 ns at slow, +3.892 ns at fast; paths through the SRAMs are estimates | met |
| hold at ff_n40C_1v95 and tt_025C_1v80, 50 ps uncertainty | slack >= 0 | partition +0.020 ns; top +0.066 ns (sign-off); flat +0.031 ns at fast, +0.230 ns at slow | met |
| APB clock, scan shift | 25 MHz, 20 MHz | timed in both modes at every corner at both levels (`slack` passes); flat shift setup +18.891 ns at slow, hold +0.031 ns at fast | met |
| port delays (hits, points, APB) | 5.0, 6.25, 16 ns | every item of `constrained` passes at both levels | met |
| throughput, `bench_cycles_per_slice` | at most 8 | 8.000 (sweep across the sector 8.323, no goal) | met |
| slice close to window load | at most 13 cycles | 12 (RTL assertion, every testbench run) | met |
| partition cells (WIRES_PER_CYCLE 8) | about 18,000 planned | 19,616 after synthesis | recorded |
| top cells | about 17,000 planned | 27,180 after synthesis (the merger's register stage and the isolated-run rule) | recorded, over plan |
| partition utilization | 50% | 51.0% (own check) | met |
| channels between partitions | at most 40 um | 40.0 um (own check) | met |
| tap arrivals | within 0.15 ns | 0.017 ns at slow, 0.007 ns at fast (flat, extracted) | met |
| insertion delay | at most 6.0 ns | 5.111 ns at slow midway (5.366 ns to the latest register's late arrival), 1.820 ns at fast | met |
| skew across both levels | at most 0.7 ns | 0.542 ns at slow, 0.156 ns at fast (flat, extracted); the partition's own skew is 0.507 ns at slow | met, 158 ps of margin |
| clock-pin slew at typical | 150 ps | both levels pass `clocks`; the top's worst register clock pin 143.2 ps (sign-off), 0.234 ns at slow (own check) | met |
| slew and capacitance limits | Liberty and SDC | none over at any corner at either level (sign-off); the top's worst slew at slow 0.527 ns for 0.75 at ``u_charge_2.u_macro/addr0[8]`` | met |
| antenna rules | none broken | none at either level (sign-off; the top's GDS was not read with the partitions' own metal, see run R16) | met to sign-off |
| DRC and LVS | clean | both levels clean; the top reads the partition as a black box that passed its own run, and 0 of 36,873 signal nets are open | met |
| hold buffers | under 8% of cell area | partition 0.65% (138 cells, 129 on the neighbour links), top 0.22% (77 cells, 55 on scan paths) | met |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | partition 0.010%; top 0.27% on `VGND`, 0.25% on `VPWR`, an estimate, since the SRAMs' power is what their views state | met |
| RTL coverage | 90% of lines and of branches | top 100% and 99.2%; partition 100% and 100% | met |
| scan chains | 4 per partition, 8 at the top, no mixed clocks, lockup latches between levels | every chain of both placed netlists shifts its pattern out unchanged; in run R11 (the same databases rebuilt) every chain of both final netlists does too | met |
| no unknown control output after reset (four-state) | none | none | met on RTL |
| mutants | 26 of 30, 14 of 20 caught | top 29 of 30 and 19 of 20 (survivors 4 and 90, argued unkillable in runs/B1_bench.rst); partition 30 of 30 and 20 of 20 | met |
| any power-up state (gate-level simulation) | every run passes from random starts | both levels pass `gatesim` | met |
| power at tt_025C_1v80 on the workload | reported | top 76.7 mW with the partitions, partition 2.9 mW (SRAM power is an estimate) | recorded |

### Flat assembly

Both levels timed together from their final netlists and the final stages'
extraction in run R10, by the project's own checks (`make own-checks`), in
mode `func` and `shift` with propagated clocks, 5% OCV and the specification's
uncertainties. Setup figures through the SRAMs are estimates.

| figure | ss_100C_1v60 | ff_n40C_1v95 | limit |
|---|---|---|---|
| `func` setup, worst slack | +0.396 ns | +3.892 ns | >= 0 |
| `func` hold, worst slack | +0.230 ns | +0.031 ns | >= 0 |
| `shift` setup, worst slack | +18.891 ns | +22.642 ns | >= 0 |
| `shift` hold, worst slack | +0.230 ns | +0.031 ns | >= 0 |
| tap spread | 0.017 ns | 0.007 ns | 0.15 ns |
| insertion delay, midway (late) | 5.111 ns (5.366 ns) | 1.820 ns (1.911 ns) | 6.0 ns |
| skew across both levels | 0.542 ns | 0.156 ns | 0.7 ns |

Static IR drop (sign-off, estimates through the SRAMs' power): top 0.27% on
`VGND` and 0.25% on `VPWR` (limit 2.0%), partition 0.010% (limit 1.0%). Hold
cells take 0.22% of the top's cell area and 0.65% of the partition's (limit
8%), and the partition's utilization is 51.0% (target 50%).

### Release note

Release 1.0 contains:

- the RTL of the top and the partition (frozen from commit 525d575, with the
  isolated-run rule of run R5), the reference model, its cases and the
  self-checking testbench;
- the constraints of both levels in modes `func` and `shift`, and the flow
  that builds both levels to GDS from make, ECO and antenna rounds included;
- the hand-off views of both levels (`make handoff`): GDS, LEF abstract,
  Liberty at three corners, netlists, SPEF at three corners and the SDC of
  each mode;
- the specification, the interface, floorplan, budget and integration
  documents, and the note of tap arrivals and hold fixes from the release run.

What stays open in 1.0:

- The partition's own clock skew is 0.507 ns at the slow corner (0.223 ns on
  the tree's placement estimate). The cause is the trunk of the row group's
  tree, which the global-route stage's antenna repair moves off met3 and met4
  (runs/R10_release_1_0.rst). The skew across both levels meets its limit with
  158 ps of margin. Fixing the tree's cells in place cut the partition's skew
  to 0.337 ns in trial T10, but left the `scan_mode` net to the clock gates
  over its slew limit, so it is not in 1.0.
- That `scan_mode` net is the partition's closest to a limit in 1.0 too: the
  test enable of `u_row_group.u_high_gate` reads 1.437 ns of slew for 1.5 at
  ss_100C_1v60.
- One of the top's 17,590 equivalence compare points
  (`u_merger.spare_point[7]`) rests on 20,000 random cycles rather than a
  proof, and equivalence is checked with `scan_en` low.
- The scatter's read side has no placement guide, so the worst setup path of
  the top, from `u_partition_3/window_ready` to the read select of
  `u_bitmap_u`, crosses the die in repeaters (+0.352 ns, an estimate on the
  SRAMs' typical-only views).
- An ECO round whose router stops on DRT-1231 fails the stage and names the
  cells. Unlike the antenna rounds, the ECO has no second try in a session of
  its own. No ECO round of the release stopped so.
- The scan simulation runs on the placed netlists, and the four-state reset
  simulation on the RTL. Neither runs on the final netlists.
- The SRAMs have typical-only timing and power views, so every figure through
  them is an estimate.

## Release 1.1, the charge cut, deferred

Release 1.1 is to add a charge cut, register map revision 2 (specification,
Points and APB bridge and registers): a point whose summed charge `Q` is below
the new register `CHARGE_MIN` (0x014) never reaches the point port and is
counted in the new counter `POINTS_CUT` (0x038), and `ID` reads 0x48434D02.
The RTL in rtl/ is still revision 1 (`ID` 0x48434D01). The change was begun as
an ECO on release 1.0's routed top: patches in `eco/` for the RTL, model and
testbench, the ECO stage, and its own sign-off configuration
`signoff/hcm_eco1.toml`. Those scripts run at commit e423050, on release 1.0's
top, and the top laid out since (run R14) no longer fits them, so neither
`make signoff` nor CI runs them. There the patched testbench, coverage and
mutants passed (12 runs, 29 of 30 and 19 of 20 mutants), but the ECO's layout
never met timing: run E4 missed setup by 7.011 ns on the global routes
(runs/R11_rebuild_and_eco1.rst, runs/R12_eco1_routing.rst and
runs/R13_eco1_detours.rst). Nothing of the ECO's layout is signed off, and
1.1 is not released.

## RTL freeze

The RTL is frozen from commit 525d575, which registers the merger table's
decision a cycle ahead of its write (the change that run S2 called for: the
table search to the entries' clock-gate enables missed setup by 1.374 ns).
Coverage on that RTL is 100% of lines and 99.2% of branches at the top, and
100% and 100% at the partition, in CI. The floorplan that goes with it: the
top's outline is 2,430 by 2,600 um with a notch of 850.5 by 1,040 um, and
the partition's outline 703.8 by 603.84 um (694.6 by 592.96 um of core),
which held the partition near 50% utilization (51.2% routed in run R2). From
run R5 on the partition is 734.16 um wide (724.96 um of core, 50.9% at
global routing), taken from the hub, inside the same outline.
A later change to rtl/ needs a reason from a report, a review finding or a
failing test, written in its commit message. The one since is the resync mend
(commit 587dcd0, design review row S6, `test=resync_in_flight`), with which
the top synthesizes to 27,369 cells (sign-off's count) and coverage stays at 100% of lines and
99.2% of branches at the top (CI at commit 012d711).

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), Yosys with read_slang, OpenROAD and its `sta`,
Verilator 5, Icarus Verilog, GNU make and Python 3 with KLayout's `klayout`
module (the GDS and the GDS antenna check; `PYTHON_EXE` names that Python,
default `python3`). The sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros is read from `$PDK_ROOT`, and the platform's technology LEF
and layer map from `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs the model's self-test, regenerates the test cases and compares them
with the committed ones, runs the testbench, coverage and the mutants of the top in one
`signoff run --only lock,design,bench,coverage,mutants` and the partition's testbench
through `signoff run --only lock,design,bench`, synthesizes and
places both levels, holds them to the floorplan and scan targets with
`scripts/check_floorplan.tcl` (and shows that check failing on three bad cases),
runs `signoff run --early` on the placed partition and on the top's
synthesized netlist, and runs the project's two simulations: a four-state
Icarus run in which no control output may be unknown after both resets
(`scripts/sim_reset.sh`), and a scan shift through every chain of both placed
netlists that also holds `scan_en` to its rule in the specification
(`scripts/sim_scan.py`), and runs the GDS antenna check on its four small
cases (`make gds-antennas-cases`). Each of the project's checks is also run
once on a bad input and must fail. The parts that don't depend on each other run at the
same time, `CI_JOBS` (default 4) of them at most, so the placement of both levels, the
longest chain, sets the time. `make` alone builds both levels through placement, with
`THREADS` (default 8) pinning the thread count of every tool and the cores of the
test runs of `signoff`.

The sign-off is

    make signoff

It builds the partition to GDS and its routed views, and then the top to GDS
on the routed partition's views (`TOP_VIEWS=early` builds the top's tree and
routing on the globally routed partition's views instead, so that they can run
while the partition is routed in detail; the abstract is the same at every
stage), writes the hand-off views, then runs `signoff run` in full
on `hcm_partition` and then on `hcm` with `--record`, the project's own
checks (`make own-checks`: flat timing of both levels from their final
netlists and extraction in both modes, tap arrivals, insertion delay and skew
across the levels, clock-path slew, hold-buffer share, partition utilization
and channels, and the antenna rule on each level's GDS read through the
partitions' and SRAMs' own metal and gates (`make gds-antennas`), each also run
on a bad input), and both simulations, the scan
shift on the final netlists. `make signoff-release` then applies the release
bars to both levels. Items that are not met yet stand in signoff/pending with
their figures; there are none, and the file is absent. Every run in runs/ from run R5 on was made at `THREADS=8`,
make's default, which `make signoff` uses, except trial T10 (4 threads); detailed routing depends on the
thread count, so a run at another count may differ slightly. At that count the
release run R10 took 3 hours 43 minutes to the end of the top's final
stage and 4 hours 36 minutes in all, with the partition's detailed routing about 42
minutes and the top's about 29 (some stages shared the machine with a second
run). After detailed routing, and again at the end of the ECO, each level runs
antenna rounds (diodes by `repair_antennas`, then the router's full schedule,
each round in an OpenROAD session of its own); `PARTITION_ANTENNA_ROUNDS` and
`TOP_ANTENNA_ROUNDS` override the number of rounds after detailed routing (0
leaves them out). The partition's global-route stage first puts an antenna
diode beside each of its input pins. After its ECO the top runs the mend stage
(`flow/hcm/mend.tcl`, `make mend-top`): a repeater halfway to each group of
far loads of a clock net over 0.70 ns of slew at the slow corner, a site of
room beside each cell of its named list (empty at present), a hold repair on
its own extraction, and antenna rounds.

## Hand-off views

    make handoff

writes the views of both levels from their final databases
(`build/LEVEL/6_final.odb` with the final stage's netlist, extraction and GDS)
into `build/handoff/hcm_partition/` and `build/handoff/hcm/`, and a SHA-256
list of each folder beside it. `make signoff` runs it after the final stages.
Each corner's timing view and each mode's constraints are written by
`scripts/handoff_views.tcl` in an OpenROAD session of its own, and the target
fails if any file is missing or empty. In the release run R10 it wrote 16
files for each level. To write the views of databases built elsewhere, copy
them into `build/` in the same layout and keep make from rebuilding them:

    make handoff THREADS=3 -o build/hcm_partition/6_final.odb -o build/hcm/6_final.odb \
        -o build/hcm_partition/6_final.gds -o build/hcm_partition/final/views.done -o build/hcm/sram/views.done

| file (LEVEL is `hcm` or `hcm_partition`) | content |
|---|---|
| `LEVEL.gds` | layout; the top's holds the routed partition and both SRAMs, checked shape for shape against the partition's own GDS by `scripts/handoff_gds.py` |
| `LEVEL.lef` | abstract: pins, and every used layer obstructed over the outline (the notch stays free), with the gate area of the cells on each input's net and no diffusion areas |
| `LEVEL_ss_100C_1v60.lib`, `LEVEL_tt_025C_1v80.lib`, `LEVEL_ff_n40C_1v95.lib` | timing views of mode `func` with propagated clocks, written without the driving cells of the constraints; `scan_en` is left free, so the scan pins keep their arcs |
| `LEVEL.v`, `LEVEL_power.v` | final netlist without and with the supply pins |
| `LEVEL_ss_100C_1v60.spef`, `LEVEL_tt_025C_1v80.spef`, `LEVEL_ff_n40C_1v95.spef` | the final stage's extraction of each corner |
| `LEVEL.func.CORNER.sdc`, `LEVEL.shift.CORNER.sdc` | the constraints of each mode as sign-off reads them, written at each of the three corners (the SRAMs' derates follow the corner) |

`make handoff-bad` shows the file check failing on an empty SPEF. Three more
targets measure the final databases for the documents that go with the views:

    make clock-note CLOCK_NOTE_RUN="S4, on the layouts of run R4 (commit eb523f6)"
    make port-budgets
    make block-pins

The first writes runs/clock_note.txt (tap arrivals, insertion delay and skew
across both levels, and the hold cells of each level by the paths that they
mend), naming the run that you give it; `make clock-note-bad` shows it failing
on a missing SPEF. The second gives the slack at each level's port registers in
both modes, for Torbernite-HCM budgets, and the third the outline, the pins by
edge and layer and the placed blocks, for the integration notes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the Verilog RTL, one module per file |
| tb/ | the top-level testbench, and the SRAM models of the four-state simulation |
| model/ | the reference model and the case generator |
| tests/ | the model's self-test and the generated cases |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library (lib/) and each level's setup, floorplan and clock files |
| scripts/ | the floorplan check, the reset and scan simulations, the flat timing and clock checks, and the view, hand-off and picture scripts |
| signoff/ | the sign-off configurations and the specification's locked limits |
| doc/ | specification, interface, floorplan, budgets, integration notes, design review |
| runs/ | the table of runs, their records, report excerpts, layout pictures and the note of tap arrivals and hold fixes (`make clock-note`) |
