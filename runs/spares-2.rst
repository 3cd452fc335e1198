=====================================================
spares-2: base levels with the spare row at the PHY
=====================================================

``make signoff SIGNOFF_TOP=banjo_oac`` on a clean checkout of commit 7cbbadd,
with an empty build folder, took 44 minutes. Against run spares-1 the base
differs in two ways: the top's ECO stage holds the inputs on ``clk`` to the
flat timing's reference (run top-hold-1), and the top's three spare groups
on a ring at the PHY register's centroid became six groups along the ECO room
over the PHY band (specification, section Spare cells and room for ECOs). The
lane is the same as in spares-1, since nothing that it reads changed, and its
figures came out the same.

Verdicts
========

::

    SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS banjo_oac: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every level and every check passed, tops banjo_oac

Every own check passed: equivalence of both final netlists, scan shift and
four-state reset (each counting the free spare flops apart), latency,
outline, current density, the ``VDDA`` drop, flat timing and its test, the
lane view check and its test, the budget check and its test, the summed IR
drop and its test, and the spare report and its test. The flat hold miss of
spares-1 is closed: +0.062 ns at the fast corner and +0.161 ns at the slow
corner, in both modes.

Spare cells
===========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - Groups
     - 51 (40 grid, 11 extra)
     - 19 (10 grid, 3 at the register block, 6 along the PHY band)
   * - Spare cells
     - 1,071
     - 399
   * - Standard cells in all, spares included (spare report)
     - 61,153 (1.75% spares)
     - 21,547 (1.85% spares)
   * - Spare flops (``sdfrbpq_1``)
     - 102
     - 38
   * - Spare gates: ``inv_1``, ``nand2_1``, ``nor2_1`` / ``mux2_1``,
       ``xor2_1``, ``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``buf_2``
     - 102 each / 51 each
     - 38 each / 19 each
   * - Tie-low / tie-high cells, diodes
     - 255 / 51, 51
     - 95 / 19, 19

Free sites within 100 um of the PHY register's 121 flops: 48,399 um^2
(spares-1: 47,980, release-1.2: 40,254), against a minimum of 17,086 um^2.
Within 100 um of the register block's cells: 185,983 um^2 (185,250 and
174,146).

Figures against release 1.2
===========================

The release-1.2 figures are those of run closure-5's base top and of its lane,
which release 1.2 kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - closure-5 (release 1.2 base)
     - spares-1
     - spares-2
   * - Lane setup / hold (ns)
     - +0.617 / +0.050
     - +0.568 / +0.028
     - +0.568 / +0.028
   * - Top setup / hold (ns), on the lanes' views
     - +0.422 / +0.056
     - +1.053 / +0.057
     - +0.715 / +0.085
   * - Flat setup (slow) / hold (fast) (ns)
     - +0.176 / +0.062
     - +0.567 / -0.007
     - +0.567 / +0.062
   * - PHY pins setup (slow) / hold (fast) (ns) †
     - +4.294 / +0.137
     - +4.078 / +0.154
     - +4.502 / +0.112
   * - Summed IR drop VDD / VSS (mV)
     - 0.779 / 1.250
     - 0.837 / 1.305
     - 0.837 / 1.305
   * - ``VDDA`` drop (mV) †
     - 6.778
     - 6.78
     - 6.778
   * - Power lane / block (mW)
     - 58.7 / 280.5
     - 60.2 / 286.5
     - 60.2 / 286.1
   * - Cell area lane / top (um^2), spares included
     - 918,297 / 404,052
     - 934,164 / 408,378
     - 934,164 / 405,598

Flat timing by mode and corner, setup / hold (ns): func slow +0.567 / +0.161,
func fast +3.143 / +0.062, shift slow +26.350 / +0.161, shift fast +28.227 /
+0.062. The figures marked † rest on the PHY's written view.

Picture
=======

.. image:: img/spares-2.png
   :width: 100%

Not checked
===========

The PDK's extra DRC rules, the stricter antenna deck on the top's GDS and the
PHY against supplier views were not run, as in release 1.2.
