===================================================
top-route-2: top at GDS with a whole sign-off run
===================================================

The top was built on the views of lane-route-2 with the fixes of
top-route-1 and signed off in full with ``signoff run signoff/banjo_oac.toml
--record`` (33 minutes on ten cores). The project's own checks then ran on the
run's netlists, parasitics and IR results.

::

    SIGNOFF FAIL banjo_oac (not signed off): 27 passed; failed: antenna;
      open: electrical, levels
    fail nets: 1 nets break an antenna rule: net9295 on Metal4 at
      u_lane3/east_in_eff[27] (ratio 1532.74, at most 200.00)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / fast
     - +0.051 / +3.295 ns
   * - Hold slack, func, slow / fast
     - +0.197 / +0.058 ns
   * - Setup slack, shift, slow; hold, shift, fast
     - +25.028 / +0.058 ns
   * - Clock latency, skew, port skew, clock slew
     - 2.489 ns, 0.167 ns, 0.051 ns, 63 ps
   * - Cells at synthesis, placed
     - 16,137, 21,411 (217,704 with the lanes)
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
   * - Workload power, static IR drop
     - 282.3 mW, 0.565% (the VDDA net) †
   * - Lines and branches covered, mutants caught
     - 97.9%, 96.8%, 29 of 30

The one antenna fault is on an edge input of lane 3 that the top ties off. Its
diode stands in the strip, 1,300 um south of the pin, since the east channel
has no rows, and the router joined the diode to the net on Metal5, so the
Metal4 wire up the channel is unprotected while Metal4 is made. It stays
listed. A wire kept below Metal5 on such nets, or a tie inside the lane for
its unused edge inputs, would clear it.

Flat timing of both levels on the run's netlists and parasitics found one
path that the top alone does not see::

    FLAT func slow setup_wns -0.197
    rst_n -> 14 buffers across the die -> u_lane3/input7238 -> u_lane3/u_reset_sync.first_stage/D
    7.159 arrival against 6.961 required (max_delay 7.299 less 0.338 setup)

The lane's view does not carry the 0.74 ns behind its reset pin (input buffer
and synchronizer setup) into the top's reset bound, so the top's repair left
4.2 ns of route to the far lane. The top's constraints now hold that route
1.0 ns inside the period; top-route-3 is built with it.

Own checks on this run: current density and the VDDA drop pass (VDDA 6.78 mV,
0.565% of 1.2 V at the PHY †, worst wire at 0.125 of its limit); flat hold
+0.027 ns and PHY pins +3.156 ns setup, +0.104 ns hold at the fast corner †.
