================================================
lane-route-2: lane at GDS with a whole sign-off
================================================

The lane was built again from its RTL (commit 7e9044e) with buffers kept at
the scan ports, and signed off in full with ``signoff run
signoff/oac_lane.toml --record``. The run took 34 minutes on ten cores.

::

    SIGNOFF OPEN oac_lane (not signed off): 27 passed; open: mutants;
      not applicable: frozen, rebuilt, levels, goals, faults, record
    OPEN  mutants   fail all: 83.333 % (at least 85), 25 of 30 caught

Every check but one passes, including DRC (main rules), LVS, equivalence,
crossings, both modes at every corner, IR drop and the gate-level bench.
The open check was the mutant score limit, with five survivors, which run bench-2
then met (run lane-route-3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.371 / +1.515 / +1.953 ns
   * - Hold slack, func, slow / typical / fast
     - +0.210 / +0.119 / +0.065 ns
   * - Setup and hold slack, shift, slow
     - +17.028 / +0.210 ns
   * - Clock latency, skew, port skew, clock slew
     - 1.545 ns, 0.161 ns, 0.075 ns, 54 ps
   * - Cells placed, cell area, utilization
     - 60,404, 918,041 um2, 55.3%
   * - Wire length, vias, router violations, DRC markers
     - 2,591,111 um, 441,535, 0, 0
   * - Power of the workload, static IR drop
     - 59.2 mW, 0.056% (0.67 mV)
   * - Lines and branches covered
     - 97.7%, 96.5%

The run's figures are in ``runs/signoff.csv``. The PDK's extra DRC rules were
left out, as at a release.

.. image:: img/lane-route-2.png
   :width: 300
