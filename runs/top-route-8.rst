=========================================================
top-route-8: the bounds in the ECO, on extracted wires
=========================================================

The ECO now reads the lanes' port budgets as bounds without the margins that
the earlier repairs keep for estimated wires (Banjo-OAC specification, section
How the top keeps the budgets). The pixel inputs have no antenna diodes since
run top-route-7.

::

    before  func_slow setup -0.019 ns, 1 end; fanout 2
    round 1 cells added 41, resized 25; nets rerouted 1,779; 0 violations left
    banjo_oac: every violation repaired, round 2 of 2 kept (2.5 min)

The layout of this run is the one that run release-1.0 rebuilt from a clean
checkout and signed off; its figures are given there.

Budget check across the levels
==============================

.. list-table::
   :header-rows: 1

   * - Port group, worst corner
     - closure-1
     - top-route-6
     - top-route-8
   * - Links into the lanes, func slow
     - -0.992 ns
     - +0.419 ns
     - +0.379 ns
   * - Scan inputs, func slow
     - -1.634 ns
     - -0.285 ns
     - -0.045 ns (lane 3 ``scan_in[2]``)
   * - Scan outputs, func slow
     - -1.696 ns
     - +0.007 ns
     - +0.188 ns
   * - ``pix_ready``, func slow
     - -1.028 ns
     - +0.191 ns
     - +0.148 ns
   * - Pixel inputs, latest (func slow)
     - +0.003 ns
     - -0.142 ns
     - +0.014 ns
   * - Pixel inputs, earliest (func fast)
     - +0.033 ns
     - not read
     - -0.001 ns (lane 1 ``pix_r[9]``)
   * - Failing port groups of 36
     - 15
     - 4
     - 3

Two misses remain. Lane 3's scan inputs run about 4.4 mm from the west edge
to the lane's south pins. The ECO met their bounds, by +0.083 ns on
``scan_in[2]``, but the bound takes the top's reference register as the
lane's mean clock arrival, and lane 3's registers see the clock about 0.1 ns
earlier. With the 0.1 ns margin on the same route the ECO stopped at -0.044 ns
(run top-route-7), so about 1.57 ns is what this route takes at the slow
corner, against the 1.525 ns that the lane's budget leaves for it. In
``shift`` the same route passes (+0.029 ns).

The pixel inputs' window is 0.3 ns wide on the setup side and 0 on the hold
side. The earliest pixel input reaches lane 1's loads 0.001 ns before the
lane's mean early clock arrival at the fast corner: the route from the band
buffer takes about 0.05 ns there, and the top's reference register sees the
clock about 0.06 ns before lane 1's registers. Without its antenna diode the
route is about 0.008 ns faster than in run closure-1. A delay on these routes
would break their setup side, which has 0.014 ns to spare.

Flat timing of both levels passes at both modes and corners: ``func`` setup
+0.371 ns (slow), hold +0.025 ns (fast); across the lane boundary setup
+0.981 ns, hold +0.034 ns; PHY pins setup +4.482 ns, hold +0.088 ns †.
