Runs E3 and E4: ECO 1 routed, and its detours
===========================================

ECO 1 (the point charge cut, release 1.1) on run R11's routed top
(``build/hcm/6_final.odb``). Run E3 took run E2's patch through the whole
detailed routing for the first time, and then through extraction. The routed
patch misses setup by 24 ns, because the patch's global route sent a few
hundred of its nets round the die. Run E4 is the patch again with that cause
removed. Nothing of the ECO is signed off, and 1.1 is not released.

Dry run of the later steps
--------------------------

The timing, antenna and final steps had never run. Before the routing, they
were run on release 1.0's own top, copied as if it were the routed patch, in
a scratch build folder at 4 threads. The timing step stopped at once: OpenROAD
runs a script outside any procedure and refuses ``return`` there, so the
repair round's early exit failed, and the routing session would have failed
the same way after writing its database. Both now end with ``exit``
(a03038c). With that, the three steps passed on the unchanged top (timing
64 s, antennas 15 s, final 95 s) with 0 cells added or moved, setup
+0.360 ns and hold +0.077 ns, and a GDS without missing cells. The final
step no longer prints the utilization line that counts fill as logic
(``utilization 100.0%``); its line without fill, tap and diode cells stands
(19.9% of the rows on the unchanged top).

A sign-off of the ``frozen`` check alone on the patch database (a scratch
copy of ``signoff/hcm_eco1.toml`` naming ``eco1_patch.odb``, not committed)
gave ``cells_added=1835 cells_removed=809 cells_resized=0 cells_moved=0
nets_rerouted=1475``, judged neither fill nor diodes, and failed
``placement`` on 43 removed cells missing from run R11's ``except`` list and
``listed`` on 8 names of that list that this patch does not remove.
``eco/frozen_except.py`` (``make eco1-frozen``) now writes the list from the
final step's files. Its ``--check`` mode failed on run R11's list, as it must.

Run E3: detailed routing and extraction
---------------------------------------

Run E3 reused run E2's patch (the patch stage's stamp matched, since the
scripts were unchanged) and routed it at commit a03038c, 8 threads. The
router ran its whole schedule in 94 minutes and ended with 12 markers:

::

    violations after passes 0 to 17: 22148, 6557, 5798, 3064, 2004, 1448, 1220, 1068, 805,
        573, 439, 252, 149, 135, 115, 114, 95, 105; then 60 to 11 over passes 18 to 55
    eco1_route: 12 markers
    eco1: route took 5728 s

The passes after the twelfth ran on one or two threads for most of their
time (pass 14: 15.9 minutes of CPU in 14.5 minutes), so more threads would
not have shortened them. All 12 markers lay on three nets
(``eco1__08989_``, ``net22515``, ``net22972``) whose guides crossed
``u_partition_2`` and ``u_bitmap_v`` on met4, where the router can't follow.
The patch's global route had left 1,162 gcells in overflow, 655 of them over
macros. A cleanup session (``eco/eco1_route_clean.tcl``, b15418f) destroys
the marked nets' wires, global-routes them again without the layer
adjustments (their new guides cross no macro below met5) and routes them:
no marker after 11 minutes. The timing step now runs it on any markers that
the routing leaves, and so do the repair rounds and the antenna rounds. Run
E3's routing session was kept when the routing script changed in that commit,
since only the lines after the session's ``write_db`` changed; the stage's
stamp was rewritten with make's own stamp rule.

The timing step's first extraction of the routed patch then read:

::

    eco1: round 1, extracted, worst setup -24.055 ns (TNS -6968.744) at slow, worst hold -0.201 ns (TNS -0.641) at fast, 1524 slew and 111 capacitance pins over the limit

and the repair round stopped on ``net_pins``, a procedure that only the
patch script defined (now in ``eco/eco1_lib.tcl``).

Cause
-----

The worst path, ``register_addr[4]`` to ``u_apb_bridge.answer_rdata[18]``,
runs through nets of 0.4 to 1.2 pF: ``eco1__09012_`` carries 1.176 pF behind
a ``nand2_4``. The touched nets carried 708,493 um of wire for 384,359 um of
half-perimeter between their pins, and the longest were routed 7.1 mm for
0.42 mm (``net22565``, ``net22694``, ``offset_y[2]``). Their guides spanned the
die from x = 0 to 2,160 um. The patch's global route ran 50 rounds of
congestion rerouting, and the hub, which routed without overflow in the
release, overflows once 1,835 cells and 2,508 nets are added to it, so the
rounds pushed nets round the die.

The patch stage had not shown it. Its timing figures read the start's
extraction over the placement estimate, which gave the release's own
+0.360 ns, and it did not time the global routes. Timed on the global routes
of every net (``estimate_parasitics -global_routing``, no extraction read),
the same patch gave:

.. list-table::
   :header-rows: 1

   * - global route of the patch
     - worst setup (ns)
     - TNS (ns)
     - worst hold (ns)
     - slew pins
     - overflowed gcells
     - touched nets over 3 times their half-perimeter plus 100 um
   * - 50 rounds, release adjustments (run E3)
     - -22.500
     - -8,123.6
     - -0.128
     - 1,702
     - 1,162
     - 240
   * - 50 rounds, no adjustments
     - 
     - 
     - 
     - 
     - 
     - 238
   * - 50 rounds, half the adjustments
     - 
     - 
     - 
     - 
     - 
     - 228
   * - 5 rounds
     - 
     - 
     - 
     - 
     - 2,334
     - 74
   * - no rounds
     - -7.011
     - -93.1
     - -0.111
     - 1,068
     - 3,231
     - 46

The timing of the last row was taken with the release adjustments. Its
guide figures, and those of the 5-round row, came from two trials whose
script gained the adjustments while they started, so whether they ran with
them is not known. The rows without a timing figure were not timed. The patch
now keeps the global router's first routes (``-congestion_iterations 0``) and
prints and reports its timing on the global routes (4317abb); the repair
rounds do the same. The post-repair figure of the patch stage is now taken
on a fresh placement estimate of every net.

What else was tried and dropped:

- Release nets whose met1 wires cross a new cell (1,413) lose their wires
  before the routing, without holding the others: 29,096 and 8,824
  violations after the first two passes, against 22,148 and 6,557. Run E2's
  trial that also held every other wire gave 29,090 and 8,818, so the freed
  nets, not the held wires, made that trial worse.

Run E4
------

Run E4 (commit 4317abb, 8 threads) made the patch again with the global
router's first routes. It took 458 s against run E2's 939:

::

    eco1: repair, 1413 cells added or resized
    eco1: after the repair on the placement estimate of every net, worst setup -6.528 ns (TNS -129.323) at slow, worst hold 0.089 ns (TNS 0.000) at fast
    eco1: at global routing, worst setup -7.011 ns (TNS -93.108) at slow, worst hold -0.111 ns (TNS -3.211) at fast, 1068 slew pins
    eco1: 2508 nets to route again, 35393 keep their guides and wires

The patch misses setup by 6.5 ns already on the placement estimate of every
net. The figures of runs E2 and E3 (+0.360 ns) read the start's extraction
over the estimate, and the new nets then went uncounted. The worst paths on
the global routes (``build/hcm_eco1/eco1_global_route.setup.rpt``) run
through the new ``POINTS_CUT`` counter (``u_registers.points_cut[1]`` to
``points_cut[23]``) and the read multiplexer (``register_addr`` to
``u_apb_bridge.answer_rdata``), with nets of 0.05 to 0.18 pF between
neighbouring gates: the spread to bins under half density carries the cones'
gates 100 to 300 um apart, and ``count_point_cut`` sits 500 um from the
counter's flops. The global route left 3,231 gcells in overflow.

Detailed routing started from the make chain and gave 27,322, 16,762 and
15,641 violations after its first three passes. It was stopped there: with
setup 7 ns short and the overflow above, the patch is no start for detailed
routing.

Two trials on run E4's patch, timed on the global routes of every net:

.. list-table::
   :header-rows: 1

   * - trial
     - worst setup (ns)
     - TNS (ns)
     - worst hold (ns)
     - slew pins
   * - run E4's patch as written
     - -7.011
     - -93.1
     - -0.111
     - 1,068
   * - a repair round on the global routes (resizer on the new logic, 687
       cells added or resized, legalized, global-routed again)
     - -3.836
     - -46.7
     - -0.111
     - 413
   * - every fill cell out, release cells locked, the new cells placed again
       by ``global_placement -incremental`` and legalized
     - -11.501
     - -781.7
     - -0.111
     - 2,715

The repair round first stopped on RSZ-3006, since it held the release cells
that load the new logic's nets. It now leaves them to the resizer and gives
any that it resizes their masters back, as the patch does (c93836d). The
global placer put the new cells where the fixed cells leave room, up to
550 um from where the legalizer could seat them, and made the nets longer
still; its density setting (0.6 or 0.8) changed nothing.

Not done
--------

- No ECO top with timing met; no timing rounds past the first extraction,
  antenna rounds, final files, ``signoff run signoff/hcm_eco1.toml``, own
  checks, hand-off or scan simulation of the ECO's top.
- The patch's placement is the cause left. Its cones need a placement that
  keeps connected gates together (the counter, its enable and the read
  multiplexer) in the hub's free sites, judged on the global routes before
  any detailed routing, and then a repair on the global routes. Smaller
  cones would help as well: they rebuild the whole read multiplexer and
  point output (1,152 new cells), where the change itself is a comparator,
  a counter and two register-map entries.
- The ``[frozen]`` ``except`` list in ``signoff/hcm_eco1.toml`` is still
  run R11's; ``make eco1-frozen`` writes it once a final step has run.
- No ``make signoff`` from a clean checkout.
