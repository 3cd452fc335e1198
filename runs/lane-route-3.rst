=================================================
lane-route-3: lane signed off with the new bench
=================================================

The lane's layout of run lane-route-2 was signed off again in full, with the
testbench of run bench-2 and the specification's limits as now locked
(planned size 53,000 cells, die-area goal 2,300,000 um2). The run took 30
minutes on eight cores.

::

    SIGNOFF PASS oac_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed
    PASS  goals        (die_area_um2 2,294,859 against at most 2,300,000)

The layout files are those of lane-route-2, so every layout figure repeats
that run's. The changes are in the function checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-2
     - lane-route-3
   * - Verdict
     - OPEN (mutants)
     - PASS
   * - Mutants caught, all modules / control logic
     - 25 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Bench runs, time together
     - 8, 29.3 s
     - 9, 59.1 s
   * - Lines and branches covered
     - 97.7%, 96.5%
     - 98.3%, 97.2%
   * - Setup slack, func, slow / hold slack, func, fast
     - +0.371 / +0.065 ns
     - +0.371 / +0.065 ns
   * - Setup and hold slack, shift, slow / fast
     - +17.028 / +0.065 ns
     - +17.028 / +0.065 ns
   * - Clock latency and skew at the registers
     - 1.545 ns, 0.161 ns
     - 1.545 ns, 0.161 ns
   * - Die area, utilization, cells
     - 2,294,859 um2, 55.3%, 60,404
     - 2,294,859 um2, 55.3%, 60,404
   * - DRC (main rules), LVS, IR drop
     - 0, clean, 0.056%
     - 0, clean, 0.056%

The bench's nine runs took 59 s in all, and the sign-off notes that over 40 s
slows its gate-level simulation and mutant checks; the mutant check took
15 minutes. The PDK's extra DRC rules were left out, as at a release. The
lane's five worst paths of each mode and its clock latency are listed in run
closure-1, whose ECO stage timed this same layout.
