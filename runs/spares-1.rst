===================================================
spares-1: base levels with spare cells and ECO room
===================================================

``make signoff SIGNOFF_TOP=banjo_oac SIGNOFF_CORES=6`` on a clean checkout of
commit def589f, with an empty build folder, took 44 minutes. Both levels carry
spare cells for metal-only changes, and the top's global placement held two
boxes at half density at the PHY register and the register block
(specification, section Spare cells and room for ECOs). The code ceiling ECO
was not part of this run.

Verdicts
========

::

    SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS banjo_oac: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: flat-timing failed

Every other own check passed: equivalence of both final netlists, scan shift
and four-state reset (each counting the free spare flops apart), latency,
outline, current density, the ``VDDA`` drop, the lane view check and its test,
the budget check (36 of 36 groups) and its test, the summed IR drop and its
test, and the spare report and its test.

Flat timing failed for two reasons:

* It counted the 3,080 open outputs of the lanes' and the top's free spare
  cells as drivers without parasitics. They drive no net by design. The check
  now counts them apart (commit 3db49bd); run again on this run's sign-off
  outputs it gives 0 unannotated drivers and lists the 3,080 spare outputs.
* One hold path misses: ``scan_in[18]`` to the scan input of the top chain's
  first flop, ``u_reg_bridge.reply_rdata[10]``, by -0.001 ns at the slow corner
  and -0.007 ns at the fast corner, in both modes. Flat timing refers the scan
  inputs' delay to a lane register's clock, which reaches 2.48 ns at the slow
  corner, while the flop's own leaf sees the clock at 3.03 ns. The placement
  around the register block changed with its half-density box, which most
  likely moved this leaf, but that was not traced. The sign-off of the top
  alone passes the path (+0.057 ns hold at its worst endpoint). The path is not repaired yet: the top's
  ECO stage repairs hold on the sign-off's view of the top, which does not see
  this reference. The miss stays open.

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
     - 16 (10 grid, 6 extra)
   * - Spare cells
     - 1,071
     - 336
   * - Standard cells in all, spares included (spare report)
     - 61,153 (1.75% spares)
     - 21,884 (1.54% spares)
   * - Spare flops (``sdfrbpq_1``)
     - 102
     - 32
   * - Spare gates: ``inv_1``, ``nand2_1``, ``nor2_1`` / ``mux2_1``,
       ``xor2_1``, ``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``buf_2``
     - 102 each / 51 each
     - 32 each / 16 each
   * - Tie-low / tie-high cells, diodes
     - 255 / 51, 51
     - 80 / 16, 16

Free sites within 100 um of the PHY register's 121 flops: 47,980 um^2, against
40,254 um^2 in run release-1.2 and a minimum of 17,086 um^2. Within 100 um of
the register block's cells: 185,250 um^2 (174,146 in release-1.2).

Figures against release 1.2
===========================

The lane's figures of release 1.2 come from run closure-5, whose lane release
1.2 kept, and the top's from the same run's base top, before the code ceiling.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - closure-5 (release 1.2 base)
     - spares-1
   * - Lane setup / hold (ns)
     - +0.617 / +0.050
     - +0.568 / +0.028
   * - Top setup / hold (ns), on the lanes' views
     - +0.422 / +0.056
     - +1.053 / +0.057
   * - Flat setup (slow) / hold (fast) (ns)
     - +0.176 / +0.062
     - +0.567 / -0.007
   * - PHY pins setup (slow) / hold (fast) (ns) †
     - +4.294 / +0.137
     - +4.078 / +0.154
   * - Summed IR drop VDD / VSS (mV)
     - 0.779 / 1.250
     - 0.837 / 1.305
   * - ``VDDA`` drop (mV) †
     - 6.778
     - 6.78
   * - Power lane / block (mW)
     - 58.7 / 280.5
     - 60.2 / 286.5
   * - Cell area lane / top (um^2), spares included
     - 918,297 / 404,052
     - 934,164 / 408,378
   * - Lane utilization after placement
     - 55.3%
     - 54.4%

The top's setup slack grew because its worst path of closure-5, ``rst_n``'s
bound into lane 3, no longer binds after placement moved. The lane's hold slack
fell by 0.022 ns and stays positive.

Pictures
========

.. image:: img/spares-1.png
   :width: 100%

.. image:: img/spares-1-lane.png
   :width: 40%

Not checked
===========

The PDK's extra DRC rules, the stricter antenna deck on the top's GDS and the
PHY against supplier views were not run, as in release 1.2.
