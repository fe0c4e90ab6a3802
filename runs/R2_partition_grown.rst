R2: the partition grown to 50% and routed
=========================================

The first back end (R1) brought the partition to 58.9% utilization at global
routing, against the specification's 50%, and its detailed routing was still
above 1,800 markers when it was stopped. These runs grow the partition, fix
two faults of its clock tree, and take it to a routed database. Timing before
extraction is at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with the flow's
parasitics estimate.

Size
----

The cells at R1's global route took 207,300 um2. The core grows east from
593.4 to 694.6 um (1,510 sites), keeping its 593.0 um height so that the
partition column keeps the outline's height, and the top's outline grows from
2,310 to 2,430 um wide so that the bitmap column still clears the notch. The
derivation is in the budgets document (Partition size and Outline).

.. list-table::
   :header-rows: 1

   * - stage
     - R1 (593.4 um core)
     - R2 (694.6 um core)
   * - placed
     - 52.8%
     - 45.6%
   * - after the clock tree
     - 55.5%
     - 48.1%
   * - global route
     - 58.9%
     - 51.1%

Clock tree
----------

Two faults showed in the tree step's reports. The tree builder hung one
register (``u_run_encoder.low_contact[107]``) directly on a net of its upper
levels, 0.13 pF of wire from its driver, where its clock pin saw 0.193 ns of
slew at the typical corner, over the sign-off's 150 ps. It was also the
earliest register of the partition. The tree step now moves registers whose
clock slew exceeds 0.25 ns at slow onto a leaf buffer of their own. A first
try that split every tree net with both registers and buffers on it (137 nets)
made the skew worse (0.584 ns) and doubled the hold cells, and was dropped::

    cts: 1 registers of clknet_2_1__leaf_u_run_encoder.encoder_clock moved onto a leaf buffer
    cts: clock clk at slow, 3556 registers, latency min 2.306 max 2.702 mean 2.610 ns, skew 0.395 ns
    cts: clock-pin slew at most 0.186 ns
    cts: worst setup slack 0.072 ns, TNS 0.000 ns at the slow corner
    cts: worst hold slack 0.085 ns, TNS 0.000 ns at the fast corner

Before the fix the same tree read skew 0.478 ns and clock-pin slew 0.313 ns at
slow.

Global and detailed routing
---------------------------

Global routing kept the 0.2 adjustment on met1 to met4. A trial with 0.45,
0.35, 0.2 and 0.15 overflowed and was stopped. After two rounds of repair::

    route: global routing without overflow
    route_global: worst setup slack -0.258 ns, TNS -0.258 ns at the slow corner
    route_repair: worst setup slack 0.100 ns, TNS 0.000 ns at the slow corner
    route_global_final: worst setup slack 0.096 ns, TNS 0.000 ns at the slow corner
    route_global_final: worst hold slack 0.089 ns, TNS 0.000 ns at the fast corner
    route_global: rows 411870 um2, macros 0 um2, cells 210432 um2, utilization 51.1%

Detailed routing started at 30,009 markers (17,314 of them met1 shorts) and
reached none after 15 iterations, against R1's 35,067 that fell by a sixth a
pass. The check of the antenna rules then found 77 nets, which the diodes and
a second routing pass repair.

Routing took 114 minutes on 8 threads with its three antenna rounds (77, 6
and 2 nets), and ended with no marker and no antenna violation::

    route: round 1, 77 nets break the antenna rules
    route: round 2, 6 nets break the antenna rules
    route: round 3, 2 nets break the antenna rules
    route: 0 nets break the antenna rules
    route: 0 detailed-routing violations

Extraction and ECO
------------------

Extraction read setup far below the estimate. The ECO stage's first try
stopped in its detailed routing on DRT-1010, because extraction had changed
the router's wires in the database that the ECO went on to edit; extraction
now runs on a written copy in a session of its own. With that, five resizes
repaired setup and routed clean::

    eco: routed layout, worst setup -0.697 ns at slow, worst hold 0.037 ns at fast
    eco: after round 1, worst setup 0.063 ns at slow, worst hold 0.037 ns at fast
    eco: 0 detailed-routing violations, 0 nets break the antenna rules

The final stage::

    final: rows 411870 um2, macros 0 um2, cells 211017 um2, utilization 51.2%
    final: clock clk at slow, 3556 registers, latency min 2.563 max 3.204 mean 2.982 ns, skew 0.641 ns
    final: clock-pin slew at most 0.235 ns
    final: worst setup slack 0.063 ns, TNS 0.000 ns at the slow corner
    final: worst hold slack 0.037 ns, TNS 0.000 ns at the fast corner
    final: 142 hold cells, 1421 um2, 0.70% of 204136 um2 of cells (limit 8.0%)

The routed views, each written in a session of its own without a driving
cell, give a clock-pin slew of 0.144 ns at typical and an insertion delay of
2.276 to 2.917 ns at slow. Extraction widened the tree's skew from 0.395 to
0.641 ns at slow, and the sign-off's port skew check fails on it (run S1).

.. list-table::
   :header-rows: 1

   * - figure
     - R1 (global route)
     - R2 (routed, extracted)
   * - utilization
     - 58.9%
     - 51.2%
   * - setup at slow
     - +0.280 ns (estimate)
     - +0.063 ns
   * - hold at fast
     - +0.080 ns (estimate)
     - +0.037 ns
   * - routing markers
     - about 1,800, stopped
     - 0
   * - clock skew at slow
     - 0.245 ns (estimate)
     - 0.641 ns
