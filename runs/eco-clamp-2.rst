=====================================================================
eco-clamp-2: the clamp status flag as a metal-only ECO, routed directly
=====================================================================

The clamp status change (specification, section Metal-only ECO of the clamp
status) was mapped onto the spare cells of the code ceiling ECO's routed top
and routed in the patched layout itself (``CLAMP_STATUS_ROUTE = direct``), with
four threads. Runs eco-clamp-1 had routed it in a scratch session with every
other net held as special wiring, which closed on no mapping of the base with
the spare row.

Direct routing
==============

The wiring of every other net is held as fixed metal, except the nets within
2 um of a changed pin that have no wiring on the held layers (TopVia1,
TopMetal1, TopVia2, TopMetal2). A changed net that lost a pin is routed anew
on Metal2 to Metal5, one that only gained pins is extended from its wiring,
and one with wiring on the held layers keeps those pieces as fixed wire. The
stage refuses a result in which a held layer changed, or an unchanged net
that the router moved grew by half and 20 um (a detour); the next attempt
holds such nets, and passes over spares that are shut in or sit among
violations left.

On the way, in the build of run spares-2:

- Routed with every other net free, the change closed, but the router moved
  1,368 unchanged nets, some onto TopMetal1; with every other net fixed, a
  spare's output had no way in; with 2 um free, it closed.
- A changed net routed anew from nothing lost a TopMetal1 segment
  (``eco_399_Y``): such nets now keep their pieces on the held layers.
- A partial sign-off of the first clean result failed equivalence on
  ``u_code_limit.lowered_word[0]`` and ``u_regs.clamped``: the cone
  comparison had named a new inverter's output ``eco_7_Y``, a net of the code
  ceiling ECO's layout, so the mapping fed the lowered-code flag from the
  register write select. New names now take the prefix ``clamp`` and may not
  repeat a layout name (``scripts/eco_cones.py --prefix``).
- A moved net, the last stage of a ceiling path, went to 113 fF and the path
  missed setup by 0.291 ns; the detour guard and the code ceiling ECO's repair
  margin answer it.

Series 1 (start: the code ceiling layout of commit 58dbbe2, build of run
spares-2): the second attempt routed clean (718 nets rerouted). Sign-off::

    SIGNOFF PASS banjo_oac-clamp_status: 31 passed; not applicable: rebuilt, faults, record

eqcheck proved the netlist equal to the twice-patched RTL (EQUIVALENT, 11 s).
Own checks failed on two: flat timing, which counted the output of
``_25365_`` (an inverter whose only load the change took) as a driver without
parasitics, fixed in 78b78de to count such outputs apart; and the budget
check, ``u_lane1/scan_in[2]`` 0.009 ns and ``u_lane1/scan_out[3]`` 0.004 ns
over, inherited from that code ceiling layout (run eco-spares-3).

Series 2: on the code ceiling layout of run eco-spares-3
========================================================

Stage in the working build at commit d358282, on the layout of run
eco-spares-3 (``make final-clamp-status``, 197 s): the first attempt found
``spare_g16_sdfrbpq_1/Q`` shut in and passed it over, the second left a moved
net detoured (``eco_343_Y``, 47 to 112 um), and the third routed clean:

- 40 spares used (6 flops, 34 gates and buffers), mean distance to their
  connections 73.5 um, largest 1,313.9 um (``spare_g11_nand2_0``, which joins
  the flag's route to the register block);
- 136 pins changed on 107 nets; 747 nets rerouted by the stage's count, 791
  by sign-off's (bound 2,300);
- 0 cells added, removed, moved or resized, fill included;
- new wiring on Metal2 to Metal5 and Via1 to Via4; no shape changed on
  TopVia1, TopMetal1, TopVia2 or TopMetal2 (held, and ``[frozen] layers``
  passed).

The layout was copied into the build of run spares-2 with that of run
eco-spares-3 and signed off there (commit d358282)::

    FAIL  slack        47 of 48 items passed
            fail setup/func/slow_1p08V_125C: -0.014656 ns (at least 0), u_phy_path.g_fifo[1].u_fifo.head_word[31]$_DFFE_PP0P_/Q
                 to u_phy_path.phy_data[55]$_DFFE_PP0P_/D; 2 of 9452 endpoints miss, by 0.0204 ns in all
    SIGNOFF FAIL banjo_oac-clamp_status (not signed off): 30 passed; failed: slack; not applicable: rebuilt, faults, record
    figures: synth_cells=18197 cell_area_um2=4.1687e+05 wire_length_um=2.4474e+06 power_mw=287.27
             setup_slack_ns=-0.014656 hold_slack_ns=0.052115

Every other check passed, equiv, rtl, frozen, goals, antenna, drc and lvs
among them. eqcheck proved the netlist equal to the twice-patched RTL
(EQUIVALENT, 12 s). Own checks: the lane's equivalence, scan shift through all
20 chains of the top (29,701 flops, the 6 new ones among them) and the lane's
4, four-state reset, latency, outline, current density, the lane view check
and its test, the budget check (scan inputs +0.155 ns, scan outputs +0.048
ns) and its test, the summed IR drop (VDD 0.837 mV, VSS 1.305 mV, VDDA 6.778
mV) and the spare report passed. Flat timing failed with the same setup miss
(-0.014 ns at func slow), and its test with it, since its baseline must pass.

Cause of the miss: the change taps ``eco_460_Y``, an ``o21ai_1`` on the
ceiling path, which now drives 35.5 fF with a 0.67 ns slew; the path had
+0.164 ns in run eco-spares-3 and loses 0.179 ns. Not fixed in this run: a
tap of a net on that path could go through a spare buffer beside its driver,
or the code ceiling's repair could leave more margin there.

Not done
========

No ``make signoff SIGNOFF_TOP=banjo_oac-clamp_status`` from a clean checkout,
no release run, no hand-off from this top and no v1.3 tag. Masks changed:
Metal1 (Via1 pads) to Metal5 and Via1 to Via4, by the stage's count; the
figures of the release record (five worst paths per mode, slack per corner
against release 1.2) were not written for this layout.

The layout picture of series 2, drawn by ``scripts/layout_image.tcl`` in the
final stage:

.. image:: img/eco-clamp-2.png
   :width: 100%
