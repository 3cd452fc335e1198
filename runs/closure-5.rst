==========================================================
closure-5: corrected base of release 1.2, both levels pass
==========================================================

``make signoff`` on a clean checkout of commit 4f5b599, with an empty build
folder, took 45 minutes. It carries the corrections to release 1.1 and the fix
of run closure-4 (lane outputs' minimum -0.1 ns, the top's pixel input nets
kept from repair). Its routed top is the start of the drive-code ceiling's ECO.

Verdicts
========

::

    SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS banjo_oac: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed but one: equivalence of both final netlists, scan shift,
four-state reset, latency, outline, current density, the ``VDDA`` drop, flat
timing and its test, the lane view check and its test, the budget check
(36 of 36 groups) and the summed IR drop and its test. The budget check's
refusal test failed on its precondition, since it looked for the pixel
outputs' old minimum of 0 in the lane's configuration. The test now tightens
``output_ns = [-0.1, 3.6]``, and it passed on this run's build when run again
(``make check-budgets-test``: "the tightened budget was refused and nothing
else changed"). ``make signoff`` was not repeated for it.

Figures against release 1.1
===========================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release-1.1
     - closure-5
   * - Lane setup / hold (ns)
     - +0.712 / +0.059
     - +0.617 / +0.050
   * - Top setup / hold (ns), on the lanes' views
     - +0.907 / +0.043
     - +0.422 / +0.056
   * - Top setup typ / fast (ns)
     - +2.684 / +3.065
     - +2.727 / +3.160
   * - Flat setup (slow) / hold (fast) (ns)
     - +0.712 / +0.043
     - +0.176 / +0.062
   * - Flat, register paths across the lane boundary, setup (slow) / hold (fast)
     - +1.130 / +0.137
     - +0.505 hold (slow); the worst setup across the boundary is ``rst_n``'s
       bound, +0.176
   * - PHY pins setup / hold (ns) †
     - +4.448 / +0.122
     - +4.294 / +0.137
   * - Closest port budget (ns)
     - +0.024, pixel inputs, slow
     - +0.067, pixel inputs, fast (hold side); +0.085 at the slow corner
   * - Lane views against flat timing, worst optimism (ns)
     - up to +0.221 (views on the flow's parasitics)
     - within 0.02 (check passed)
   * - Longest tie net at the lanes' edge inputs (um)
     - 5,202
     - about 30
   * - Cells placed, lane / top
     - 60,162 / 22,048
     - 60,135 / 21,451
   * - Static IR drop, summed VDD / VSS (mV)
     - 0.712 / 1.322
     - 0.779 / 1.250
   * - VDDA drop, block pin to PHY (mV) †
     - 6.78
     - 6.78
   * - Power, lane / top (mW, estimate)
     - 58.9 / 281.6
     - 58.7 / 280.5
   * - DRC (main rules), LVS
     - clean
     - clean

† rests on the PHY's written view.

The top lost 0.49 ns of setup against release 1.1. Its placement changed with
the netlist: the edge tie-offs removed about 530 cells (the old tie cells,
their repair buffers and the diodes on the tied nets), and the lane's views
changed. The worst top path lies in the alignment FIFOs of ``u_phy_path``,
away from the margins.

Routing use
===========

The lane's routing use in 20 um tiles (``make pictures``) is 11.9% of the
tracks on Metal2, 15.7% on Metal3, 13.7% on Metal4 and 8.5% on Metal5. One tile
on Metal4 reaches 92%, in the channel between the SRAM columns. At the top,
138 tiles of Metal3 and 250 of Metal5 exceed 75%, along the band above the PHY.

.. image:: img/closure-5-lane.png
   :width: 300
   :alt: Routed lane of closure-5

.. image:: img/closure-5-lane-use.png
   :width: 300
   :alt: Routing use of the lane, highest layer per 20 um tile

.. image:: img/closure-5-use.png
   :width: 600
   :alt: Routing use of the top, highest layer per 20 um tile

Not checked
===========

The PDK's extra DRC rules were not run at either level. The PHY's figures rest
on its written views.
