==============================================================
top-route-3: reset route to the lanes bounded, flat timing met
==============================================================

The top was built again with its reset route to the lanes' pins held 1.0 ns
inside the period (the finding of top-route-2), on the same lane views. A
whole sign-off run was stopped in DRC, after every other check had run, to
make room for the fix below.

Flat timing of both levels on this run's netlists and parasitics met every
mode and corner::

    FLAT func slow setup_wns 0.371       FLAT func fast hold_wns 0.047
    FLAT func slow phy_setup_wns 3.748 written_view
    FLAT func fast phy_hold_wns 0.117 written_view
    FLAT func slow port_clock_all_spread 0.571  (registers at lane ports and the top's, PHY pin included)

The sign-off's checks passed but for two: ``antenna`` and the listed pixel
ports of ``electrical``. The antenna check found three nets, all tied edge
inputs of lane 3::

    fail nets: 3 nets break an antenna rule: net9501 on Metal4 at
      u_lane3/east_in_eff[15] (ratio 231.13, at most 200.00), net9502 on Metal4
      at u_lane3/east_in_eff[17] (ratio 1502.53, at most 200.00), net9514 ...

Their wires run 1,300 um up the 10 um side channel from the tie cells in the
strip, and the router joined each net's diode on Metal5, so the Metal4 wire
was unprotected while Metal4 is made. The router's own check does not count
such a case. The fix keeps the lanes' edge inputs on Metal2 to Metal4 (132
nets), so that the diodes join them below. A trial build with the fix, at four
threads, passed the antenna check. Top-route-4 carries it at eight.
