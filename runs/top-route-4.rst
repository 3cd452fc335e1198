==================================================
top-route-4: top at GDS, whole sign-off run OPEN
==================================================

The top was built with the reset bound of top-route-3 and the lanes' edge
inputs kept to Metal2 to Metal4, on the views of lane-route-2, and signed off
in full with ``signoff run signoff/banjo_oac.toml --record`` (26 minutes on
twelve cores).

::

    SIGNOFF OPEN banjo_oac (not signed off): 28 passed; open: electrical, levels;
      not applicable: frozen, rebuilt, faults, record
    OPEN  electrical  fail port_buffers: 160 ports meet logic with no buffer or pad between
    OPEN  levels      fail oac_lane: build/signoff/oac_lane/report.json says OPEN

Both open items are listed. The 160 ports are the pixel ports, which run
straight across the 10 um channel to the lanes' pins, where the top has no
rows; each is buffered inside its lane. The level check is open because the
lane's own run is open on its mutant score limit (25 of 30).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.402 / +2.707 / +3.233 ns
   * - Hold slack, func, slow / typical / fast
     - +0.226 / +0.144 / +0.065 ns
   * - Setup slack, shift, slow; hold, shift, fast
     - +25.653 / +0.065 ns
   * - Clock latency, skew, port skew, clock slew
     - 2.695 ns, 0.144 ns, 0.040 ns, 61 ps
   * - Cells at synthesis, placed; with the four lanes
     - 16,137, 21,296; 217,704
   * - Wire length, vias, router violations, DRC markers, LVS
     - 2,277,889 um, 185,732, 0, 0, clean
   * - Antenna, crossings, equivalence, gate-level bench
     - pass
   * - Workload power, static IR drop
     - 282.0 mW, 0.565% (6.78 mV, on ``VDDA``) †
   * - Lines and branches covered, mutants caught
     - 97.9%, 96.8%, 29 of 30 and 20 of 20

The project's own checks on this run all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func, slow / fast
     - setup +0.371 / +3.266 ns, hold +0.210 / +0.048 ns
   * - Flat timing, shift, slow / fast
     - setup +25.595 / +27.895 ns, hold +0.210 / +0.048 ns
   * - PHY data and valid pins, slow / fast †
     - setup +3.729 / +5.088 ns, hold +0.719 / +0.103 ns
   * - Clock at the port registers, slow
     - spread 0.134 ns at the top's, 0.581 ns over the lanes', the top's and
       the PHY's pin
   * - ``VDDA`` drop at the PHY pins †
     - 6.78 mV, 0.565% of 1.2 V (limit 2%)
   * - Current density, ``VDDA``, ``VDD``, ``VSS``
     - worst 0.125, 0.117 and 0.101 of DCCURRENTDENSITY at the top, 0.137 in
       the lane
   * - Scan shift
     - 20 chains, 29,635 flops, with the four lanes as netlists
   * - Four-state reset
     - no control output unknown at either level
   * - Latency on the netlists †
     - 22 cycles, 32 with lane 3 at the skew limit
   * - Outline and channels
     - 4759.68 x 2380.14 um, 2.00:1, channels 20.16 um; own utilization 35.5%

Global routing ended with 257 tracks of overflow, spread over 257 gcell edges
with none short of tracks, and detailed routing cleared them with no
violation. Where the overflow lies was not read from the congestion report in
this run.

The flat timing's worst setup path lies inside a lane, and its worst hold at
the fast corner too. Figures marked † rest on the PHY's written view.

.. image:: img/top-route-4.png
   :width: 800
