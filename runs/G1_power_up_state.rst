G1: gate-level simulation from random power-up states
=======================================================

The sign-off's gate-level simulation of ``hcm_partition`` runs every bench run
on the synthesized partition, with the rest of the design as RTL, from three
random starts and from all ones. In run S1 (commit 5a42b07) all 20 items
failed; the 10 on the synthesized netlist failed from seed2, seed3 and ones::

    synth/test=workload: BENCH FAIL: case workload_rate: point 1 is 04e21901e0003800
        (tick 5000 ...), expected 04e25901e0003800 (tick 5001 ...)
    synth/test=workload (seed3): hcm_scan.v:147: Assertion failed in hcm_tb.dut.u_scan
    synth/test=workload (ones):  hcm_clear.v:51: Assertion failed in hcm_tb.dut.u_clear

The same failures, with the same point words, came from the RTL alone in
Verilator with random initial values (``--x-initial unique``,
``+verilator+rand+reset+2``), so the netlist was not the cause.

Causes
------

The merger table's ``open`` and ``age`` flops had an asynchronous reset but
were clocked through the table's clock gate, which is closed during reset. The
testbench holds ``rst_n`` low from time zero, so when the synchronizer's
output also starts low it never falls, and the simulation never resets those
flops. A random ``open`` bit then closed a cluster with random sums at the
first end of slice, which gave points such as ``04e20e1ae7066804`` (charge
3,280 on one wire) and shifted every later point. The flops now take ``clk``
with ``update`` as an enable. The specification (Clocks, resets and modes)
now states that no flop with a reset is behind a clock gate.

The RTL assertions were enabled by the synchronized core reset, which holds
its power-up value until the first ``clk`` edge. From a start in which it was
1, they judged random state at that edge, 6 ns into the run. They are now
enabled by ``check_rst_n``, which is low while either ``rst_n`` or the
synchronized reset is low.

The partition's RTL and netlist are unchanged. At the top, synthesis gives
25,171 cells and 195,291 um2 (25,231 and 196,338 um2 before), with one clock
gate fewer.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - partition gate-level simulation, synthesized netlist (10 items)
     - 0 passed, fails from seed2, seed3 and ones
     - 10 passed, from seed1, seed2, seed3 and ones
   * - top gate-level simulation, synthesized netlist (10 items)
     - 10 passed
     - 10 passed
   * - RTL, 10 bench runs from random starts
     - 50 of 80 failed (ones and seeds 2, 3, 5, 6)
     - 320 of 320 passed (zeros, ones and seeds 1 to 30)
   * - ``make test`` steps
     - not run
     - all passed, mutants 27 of 30 and 19 of 20

``cycles_per_slice`` stays at 8.000 in every workload run. With the latency
bound cut to 11 cycles in a copy of the RTL, the latency assertion still fails
in ``test=latency`` from zeros, ones and two random starts, at 14.4 us, so
``check_rst_n`` does not hold it off after reset. The four-state reset
simulation (``make sim-reset``) passes and ``make sim-reset-bad`` fails as it
must.

Not checked
-----------

The items on the final netlists did not run, because this tree has no routed
layout of either level. The top's item ran with the placed partition's views
(``-D partition_views=build/hcm_partition``). The top's timing with the new
enable on the table's flops has not been run past synthesis.
