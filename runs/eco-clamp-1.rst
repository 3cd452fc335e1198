=====================================================================
eco-clamp-1: metal-only ECO of the clamp status, not closed
=====================================================================

The clamp status change (specification, section Metal-only ECO of the clamp
status) was mapped onto the spare cells of the code ceiling ECO's routed top
and routed with every other net held, in the working build, with four
threads. Three series of attempts were run. None gave a layout that passes
sign-off, so there is no ``banjo_oac-clamp_status`` sign-off and no release
1.3.

Series 1: Metal2 to Metal4 only
================================

Base: the top of run spares-1 with the code ceiling ECO of run eco-spares-1.
The synthesis on the spare masters needs 32 gates, 4 ``buf_2`` and 6 flops;
``make eco-clamp-status`` maps them and routes the 109 changed nets with
Via4, Metal5 and the top metals held. Each make call tries up to ten
mappings, passing over spares that the held wiring shuts in.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - How the old wiring was held
     - Fewest violations left
   * - Changed nets wholly on Metal2 to Metal4 routed anew
     - 96
   * - The same, with the three PHY register groups passed over
     - 188
   * - A changed net that lost no pin keeps its wiring and is extended
     - 58

The violations sat in the PHY register band (x from 2,300 to 2,600 um), which
the code ceiling ECO's cells and wiring fill. Most were shorts between
changed nets, and pins of the ceiling's cells were walled in by held wiring
(DRT-9911). Via4 and Metal5 were therefore opened to the change; the supply
straps on TopMetal1 and TopMetal2 and their vias stay held.

Series 2: Metal2 to Metal5
==========================

On the same base, the changed nets routed with no violation at the fourth
mapping (stage 245 s): 42 spares used, mean distance to their connections
100.6 um, largest 1,508.6 um (a ``buf_2`` on the flag's route to the register
block); 142 nets rerouted, 33 of them held nets that the router needed to
move. No cell was added, removed, moved or resized (``frozen_except``: 0 of
each). The scan shift check passed on all 20 chains, with chains 16 to 18
one flop longer each as mapped.

A partial sign-off of that layout (``--only frozen, equiv, rtl, slack,
electrical, routing, antenna, placement, goals``) failed::

    PASS  placement    3 of 3 items passed
    PASS  frozen       10 of 10 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   slew 5 pins over, worst spare_g15_inv_0/A 3.357 ns (at most 2.507);
                       capacitance 4 pins over, worst u_phy_path.g_fifo[1].u_fifo.head_word[20] 381 fF
    FAIL  slack        setup/func/slow: -1.9482 ns, u_code_limit.code_limit[1] to u_phy_path.phy_data[91]
    FAIL  routing      rules/Min_Area/Metal2: 1, u_phy_path.phy_data[76] at 2412.960 318.360 um
    FAIL  equiv        2 of 4011 registers' next states differ: u_regs.interrupt, u_regs.reply_rdata[2]
    FAIL  rtl          (the same two)

The equivalence checker gave INCONCLUSIVE after 2,379 s: it found no relation
between the registers. Causes, from the reports and the wiring:

- Equivalence: the spare flops keep their names, so the sign-off pairs a new
  register by its output net, and the mapping had named those nets after
  the spare pins. Two of the six new registers stayed unpaired.
- Setup: the ceiling path runs through ``eco_712/Y`` (``o21ai_1``), which
  drove 227 fF with a 3.35 ns slew. The change taps that net for a
  complement, and the spare inverter that took the tap stood 1.26 mm away,
  since the nearest free inverters sat in groups passed over. The net grew
  from 21 um to 1,283 um.
- Capacitance: held nets that the router moved were routed from nothing and
  took detours round the held wiring, ``head_word[20]`` from 762 to
  1,666 um, and ``eco_60_Y``, ``phy_data[34]`` and two more by 650 to
  1,270 um.
- Minimum area: trimming the scan splice's old branch left a Via2 at a Metal3
  junction whose Metal2 pad met nothing.

Fixes made
==========

- The new registers' output nets take the registers' names.
- Trimming removes a via whose pad on one layer meets nothing.
- The mapping weighs a tap's wire on a layout net four times the wire of a
  new net.
- After routing, a held net that the router moved and that grew by half and by
  100 um stays held at the next attempt, and the spares on a layout net that
  gained more than 300 um are passed over.
- An anchor that offers the router no way in moves to the next kept segment.
- A held net that the router must move starts from its old wire, which the
  router mends, rather than from nothing.
- The base top gets six spare groups along the ECO room over the PHY band in
  place of the three on a ring at the PHY register's centroid (specification,
  section Spare cells and room for ECOs), so that the ceiling's nets have
  spares within about 100 um.

Series 3: the base with the spare row
=====================================

Base: the top rebuilt with the spare row (commit 123d791) and the code
ceiling ECO on it (1,575 cells added, 727 removed, every violation repaired
in the stage). Two make calls of 16 mappings each:

- With the detour guard, routing closed at mappings 8 and 9, but each time
  with detours (released nets 949 to 1,299 um growing by 600 to 700 um, and
  taps of 315 to 1,302 um), so both were refused; the other mappings left
  1 to 67 violations or found spares shut in (19.8 min).
- With released nets starting from their old wires, no detour was found, but
  no mapping routed clean: 3 to 602 violations, and every other mapping lost
  to a spare shut in by held wiring (19.1 min).

Not done
========

No routed result of series 3, so no final layout, sign-off, masks changed,
nets rerouted, slack or IR of the clamp status ECO. Each mapping that finds a
spare shut in costs one attempt; checking every spare's pin access before the
first mapping would save about half of them. The PHY band's free Metal2 to
Metal5 tracks, after the code ceiling ECO, are the limit: the ceiling's
wiring density there was not measured.
