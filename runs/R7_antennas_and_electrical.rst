R7: antenna rounds and electrical repair on the routed layouts
==============================================================

Both levels were finished again at 8 threads from their routed layouts. The
partition kept run R6's placement, tree, global and detailed routing (their
inputs did not change, and routing at a fixed thread count repeats); its
antenna rounds, ECO, final stage and views were made at commit 78344b3. The
top was built again from its clock tree (its placement is run R6's), on the
new partition views, at commits 78344b3 and a30d24a. Timing is at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold); figures that rest on the
SRAMs' timing are estimates, because the macros have typical-only views.
Figures marked "estimate" are on the flow's placement or global-route
parasitics. Sign-off run S7 is ``signoff run --record`` on these layouts.

What changed, and why
---------------------

Run R6 left 67 partition nets over the antenna rules. The check's report of
those nets on the routed database (``check_antennas``), the routed wires of
three of them, and the check of eight of them after a fresh global route of
the globally routed database showed the cause: 85 of the 86 gate pins broke
the rule with a required ratio of 400, that is without the driver's
diffusion, on pieces of wire that the router had joined to their driver only
through the layer above. Net ``_01639_``, for instance, runs 380 um on met3
from its driver to three gates, with a 2 um jog up to met4 at x = 310.5 um;
at met3 the gates' piece no longer reaches the driver. On the global route,
the check joins the same gates to their driver below met4 and counts the
driver's diffusion (a required ratio of 2,886 against a ratio of 930), so
the diodes planned at global routing never saw these nets. One net
(``net3268``, 2,877 for 2,778) broke the rule with the diffusion counted.

Diodes after detailed routing had been kept off since run S4 because
``repair_antennas`` stopped OpenROAD (signal 11 in ``setDiodeLoc``, from
``dbInst::getBBox``) on a routed database. With the diodes of global routing
renamed first, it ran and placed its diodes, which points at the names:
``repair_antennas`` names its diodes ``ANTENNA_0``, ``ANTENNA_1`` and so on,
and on a database that already holds those names the new instance cannot be
made. This is read from the stack and the fix, not from OpenROAD's source.

=========================================  =========================================================
change (commit 78344b3)                    cause, and the trial that decided it
=========================================  =========================================================
antenna rounds after detailed routing by   the crash above; in a trial on a copy of run R6's routed
``repair_antennas``, after the diodes      partition, one round (86 diodes) and the router's full
already there are renamed; the router's    schedule went from 1,615 markers to none in 20 minutes and
full schedule after each round             left 3 nets; script diodes with the same full schedule
                                           reached no marker and 5 nets
each round in an OpenROAD session of its   in one session, the second round's router stopped on
own (flow/lib/antenna_round.tcl)           DRT-0297: it apparently keeps its own copy of the design between
                                           runs and knew a renamed diode by its old name
the ECO repairs slew and capacitance       they change the timing that the later rounds repair
first, then setup, then hold
the ECO's repairs read extracted           after the first round's global route, the resizer apparently took the
parasitics for every net they do not       session's global routes as its source; a second round's
change, and estimate the changed ones      repair_design on the top stopped on RSZ-0074 in run R6
from placement
the ECO routes with the router's full      short passes that took the wires of the nets left on
schedule                                   markers began again from hundreds of markers (a trial
                                           on the partition: the first pass ended at 58, the
                                           second began at 920 and ended at 145, the third
                                           began at 1,866)
the ECO ends with antenna rounds of its    its new wires can break the rules again
own
=========================================  =========================================================

Commit 7b73cab's message says that it reverted the top ECO's electrical
round; its change in fact turned that round on. The round stays on, now
without RSZ-0074.

Partition
---------

The antenna rounds (``route_antennas``, 1,150 s)::

    antennas: round 1, 67 nets broke the rules, 86 diodes, 0 markers, 3 nets left
    antennas: round 2, 3 nets broke the rules, 4 diodes, 0 markers, 1 nets left
    antennas: round 3, 1 nets broke the rules, 1 diodes, 0 markers, 0 nets left
    route: 0 nets break the antenna rules

The ECO::

    eco: routed layout, worst setup 0.431 ns at slow, worst hold 0.013 ns at fast
    eco: 25 pins over their slew limit and 3 over their capacitance limit at slow
    eco: round 1, 14 cells added or resized
    eco: round 1, 31 nets routed again, 23457 keep their guides and wires
    eco: round 1, 0 detailed-routing violations
    eco: after round 1, worst setup 0.428 ns at slow, worst hold 0.013 ns at fast
    eco: 0 pins over their slew limit and 0 over their capacitance limit at slow
    eco: round 2, 3 cells added or resized
    eco: round 2, 0 detailed-routing violations
    eco: after round 2, worst setup 0.428 ns at slow, worst hold 0.030 ns at fast
    antennas: round 1, 2 nets broke the rules, 3 diodes, 0 markers, 1 nets left
    antennas: round 2, 1 nets broke the rules, 1 diodes, 0 markers, 0 nets left

Round 1 held the five port-register delay cells of the ECO's edit and eight
cells that ``repair_design`` resized; round 2 three hold buffers. The ECO's
first antenna round began at 714 markers for 3 diodes, where the rounds
after detailed routing began at 42 for 4. A likely cause, not checked: the ECO's database carries
the guides that it restored, which the wires that it rerouted around moved
cells no longer follow. It ended with no marker.

The final stage::

    final: rows 429872 um2, macros 0 um2, cells 219215 um2, utilization 51.0%
    final: clock clk at slow, 3556 registers, latency min 2.781 max 3.287 mean 3.001 ns, skew 0.507 ns
    final: clock clk at fast, 3556 registers, latency min 1.017 max 1.166 mean 1.079 ns, skew 0.149 ns
    final: worst setup slack 0.429 ns, TNS 0.000 ns at the slow corner
    final: worst hold slack 0.031 ns, TNS 0.000 ns at the fast corner
    final: 138 hold cells, 1381 um2, 0.65% of 212058 um2 of cells (limit 8.0%)

Sign-off S7 of the partition::

    SIGNOFF PASS hcm_partition: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

with setup +0.432 ns, hold +0.020 ns, cell area 212,058 um2 and power
2.91 mW. Its first run of the same layout failed only on the two pending
rows that no longer had anything to hold (``nothing fails under the pending
row``); they were removed and the run repeated.

Top
---

The top's clock tree was built again on the new partition views (182 s), its
global route (250 s) and detailed routing (2,215 s) followed::

    cts: at slow, skew across both levels 0.507 ns (limit 0.70), insertion delay 5.006 ns (limit 6.00)
    cts: worst setup slack 0.276 ns, TNS 0.000 ns at the slow corner
    route: global routing without overflow
    route: 2 pins over their slew limit and 0 over their capacitance limit after the repair
    route: 246 pins over their slew limit and 0 over their capacitance limit after the diodes
    route: 8 nets break the antenna rules after global routing
    route_global: worst setup slack 0.060 ns, TNS 0.000 ns at the slow corner
    route_global: worst hold slack 0.053 ns, TNS 0.000 ns at the fast corner
    route: 0 violations after detailed routing
    route: 233 nets break the antenna rules after detailed routing

The count after the diodes includes the incremental routes of the setup and
hold repairs that come between; which of them adds the slews was not
separated. Two tries to repair again after the diodes failed and are in
commit a30d24a: a second ``repair_design`` stopped on EST-0104 (inconsistent
parasitics state), and a slew margin of 50 in the first repair kept
``repair_design`` on its first iteration for more than nine minutes.

The antenna rounds (1,842 s)::

    antennas: round 1, 233 nets broke the rules, 471 diodes, 0 markers, 19 nets left
    antennas: round 2, 19 nets broke the rules, 88 diodes, 0 markers, 4 nets left
    antennas: round 3, 4 nets broke the rules, 22 diodes, 0 markers, 1 nets left
    route: 0 detailed-routing violations after the antenna rounds

The round that ended run R6's top without a diode after detailed routing (229
nets) is so replaced by three rounds that leave one net, for the ECO's own
rounds.

The ECO (commit 78344b3, one kind of repair a round, three rounds)::

    eco: routed layout, worst setup -0.006 ns at slow, worst hold 0.030 ns at fast
    eco: 217 pins over their slew limit and 0 over their capacitance limit at slow
    eco: round 1, 100 cells added or resized
    eco: round 1, 190 nets routed again, 36500 keep their guides and wires
    eco: round 1, 0 detailed-routing violations
    eco: after round 1, worst setup -0.036 ns at slow, worst hold 0.030 ns at fast
    eco: 75 pins over their slew limit and 1 over their capacitance limit at slow
    eco: round 2, 32 cells added or resized
    eco: round 2, 0 detailed-routing violations
    eco: after round 2, worst setup -0.035 ns at slow, worst hold 0.030 ns at fast
    eco: 50 pins over their slew limit and 0 over their capacitance limit at slow
    eco: round 3, 23 cells added or resized
    eco: round 3, 36 nets routed again, 36697 keep their guides and wires

No RSZ-0074 stopped it: the second round's ``repair_design`` read the first
round's extraction. But with one kind of repair a round, every round went to
slew and capacitance (88, 30 and 23 nets for ``repair_design``), and the
setup miss stayed. The third round was still in detailed routing (957
markers after its fifth iteration) when this record was written, so run R7
has no final top, no extraction of a finished top and no sign-off of it.

A trial on a copy of the same routed top (``flow/lib/eco.tcl`` changed to
repair slew, capacitance and setup in one round, four rounds, 8 threads, a
session of its own) gave after its first round::

    eco: after round 1, worst setup 0.171 ns at slow, worst hold 0.033 ns at fast
    eco: 61 pins over their slew limit and 0 over their capacitance limit at slow

with no RSZ error and no marker; that change is commit b3ebe9c. Its second
round (23 cells) gave::

    eco: after round 2, worst setup 0.170 ns at slow, worst hold 0.033 ns at fast
    eco: 39 pins over their slew limit and 0 over their capacitance limit at slow

and its third round was still routing when this record was written.

The slews that remain after the trial's first round were listed by OpenSTA
at ss_100C_1v60 on its database and extraction (``report_check_types
-max_slew -violators``, a session of its own). They are 0.02 to 0.20 ns over
the SDC's 0.75 ns, of four kinds, none of which ``repair_design`` changes:

- nets with antenna diodes of the rounds after routing (0.95 ns at
  ``u_scan.slice_word[4].y_word[1]``, with two diodes on the net);
- the ``scan_mode`` net at the clock gates' test enables (``SCE`` of the
  merger store's and the slice register's gates, 0.80 ns), which case
  analysis holds in both modes;
- clock branch nets into leaf buffers and SRAM clock buffers (0.78 to
  0.80 ns at ``clkbuf_leaf_*_clk_registers/A``, ``clock_sram_*/A``), which
  the resizer leaves to the tree;
- APB input ports (``apb_addr[10]``, 0.78 ns).

Each needs its own step: a repair of the diodes' nets after the antenna
rounds, the ``scan_mode`` tree built where the flow leaves it free, stronger
branch drivers in the top's tree, and port buffers on the APB inputs.

Finding 12: the top's worst setup path
--------------------------------------

The bitmap read path that the finding names (to
``u_scatter.u_charge.capture_repeated``) is no longer the top's worst. On
run R6's final top, timed flat by OpenSTA at ss_100C_1v60 with its
extraction and the routed partition's views (a session of its own, not a
make target), the worst setup endpoints are the slice register's words,
``u_scan.slice_word[7].y_word[8]`` at +0.15 ns, captured from the bitmap
SRAMs' ``dout1`` pins in the half cycle after the SRAMs' falling-edge read.
The slice register stands in a strip 20 to 100 um east of the partition
column (x = 766 to 845 um), spread from y = 318 to 2,298 um beside the
windows that it drives, while the bitmap column's read pins lie at
x = 1,204 to 1,398 um on the edges that face the 60 um channels between the
bitmaps. The window bus from the slice register to the partitions' window
ports has +6.74 ns of setup slack at its worst (``u_partition_0/
window_data[250]``). A placement region or guide for the slice words beside
the bitmap column's read pins would move that surplus to the read paths.
It was not made in this run: it changes the top's placement, and with it
every later stage of the top.

Open after run R7
-----------------

- The top: no final database of run R7 and no sign-off; setup -0.035 ns and
  50 slew pins after the ECO's second round; the slews above need the four
  steps named; one antenna net before the ECO's own antenna rounds.
- Finding 7: the partition's own skew after routing is 0.507 ns at slow
  (0.504 ns in run R6); the skew across both levels was not measured on a
  finished top in this run.
- Finding 12: answered above, not changed.
- ``flow/hcm_partition/backend.tcl`` still names one antenna round; the
  partition's own file for the stage (``flow/hcm_partition/route_antennas.tcl``)
  overrides it with three, so that the clock tree's inputs did not change.
- The duplicates of ``flow/hcm/tree.tcl`` in ``flow/lib/levels.tcl`` and
  ``flow/lib/balance.tcl`` remain.
- Run R7 was made stage by stage; no clean ``make signoff`` has been run.
