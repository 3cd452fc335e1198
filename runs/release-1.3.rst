===============================================================
release-1.3: the patched top and the lane from a clean checkout
===============================================================

``make signoff`` on a clean checkout of commit 5ee387c, with an empty build
folder, built the lane and the top from the RTL to GDS, the top from the RTL of
release 1.1 with the patches of ``eco/code_limit``, ``eco/clamp_status`` and
``eco/reset_crossings``, signed off both levels and ran every own check. It took
46 minutes, and the release run 39. The final DEF files are the same, byte for
byte, as those of run reset-crossings-1. The sign-off record of that run was
committed as 1e53a11, and ``make signoff SIGNOFF_RECORD=
SIGNOFF_FLAGS=--release`` then ran on the same build. The two commits differ in
documents and the record only.

Verdicts
========

Record run (5ee387c)::

    SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS banjo_oac: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every level and every check passed

Release run (1e53a11)::

    PASS  record       17 of 17 items passed (each level)
    SIGNOFF PASS oac_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS banjo_oac: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: every level and every check passed

The own checks of both runs, each passed: equivalence of both final netlists
with their RTL (the top's patched), the reset-crossing check and its refusal
test, scan shift through every chain, the four-state reset check, latency,
outline and channels, current density and the ``VDDA`` drop, flat timing and
its test, the lane views and their test, the port budgets with ``rst_n``'s
share and their test, the summed IR drop and its test, and the spare report
and its test.

Figures against release 1.2
===========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.2 (top after the ECO)
     - release-1.3
   * - Lane setup / hold, sign-off (ns)
     - +0.617 / +0.050
     - +0.186 / +0.064
   * - Top setup / hold, sign-off (ns)
     - +0.418 / +0.063
     - +0.089 / +0.065
   * - Flat setup slow / hold fast (ns)
     - +0.201 / +0.062
     - +0.084 / +0.064
   * - PHY pins setup slow / hold fast (ns) †
     - +3.496 / +0.138
     - +4.197 / +0.065
   * - Closest port group (ns)
     - +0.070 (pixel inputs, fast)
     - +0.095 (pixel inputs, slow); ``rst_n`` 1.508 of 5.0
   * - Summed IR drop VDD / VSS (%)
     - 0.065 / 0.104
     - 0.069 / 0.104
   * - ``VDDA`` drop (mV) †
     - 6.78
     - 6.78
   * - Cells: lane / top, placed
     - 60,135 / 22,455, no spares
     - 60,796 / 22,809, with 1,071 / 399 spares
   * - Cell area: lane / top (um^2)
     - 918,297 / 404,052 before the ECO, which added 1,698 cells
     - 919,669 / 423,105
   * - Power: lane / block (mW)
     - 58.7 / 281.4
     - 60.4 / 287.9
   * - Global route overflow, top (tracks)
     - 0 (base, run closure-5)
     - 236, cleared by detailed routing
   * - Mutants caught, top / lane
     - 29 / 27 of 30
     - 29 / 27 of 30
   * - Coverage, top lines / branches
     - 97.9% / 96.9%
     - 97.9% / 96.9%

Figures marked † rest on the PHY's written view. The lane lost setup slack
against release 1.2 because its constraints changed (``rst_n``'s share), so its
placement and routing came out differently; its synthesis is the same (52,599
cells). The top's setup slack fell because the ceiling logic now sits in a
freshly placed PHY path rather than in cells that an ECO placed beside it.

Five worst paths
================

From the ECO stage's timing of each final layout, which the sign-off's worst
slacks match to within 5 ps::

    top  func setup, slow   +0.084  FIFO 3 recent_writes[1] -> FIFO 0 head_word[8]
                            +0.303  FIFO 0 head_word[31] -> u_code_limit.lowered_word[0]
                            +0.372  FIFO 3 head_word[31] -> phy_data[90]
                            +0.379  FIFO 1 head_word[31] -> phy_data[48]
                            +0.380  FIFO 3 recent_writes[1] -> FIFO 0 head_word[6]
    top  func hold, fast    +0.065  phy_data[50] -> u_phy/data[50]
                            +0.081  u_rate_server.mask_high -> u_rate_r A_BM[34] (and [35] to [37])
    top  shift setup, slow  +1.644  rst_n -> u_lane3/rst_n (5.0 ns bound)
                            +1.815  rst_n -> u_lane2/rst_n
                            +2.201  rst_n -> u_lane1/rst_n
                            +2.532  rst_n -> u_lane0/rst_n
                            +26.381 u_lane2/scan_out[3] -> scan_out[11]
    lane func setup, slow   +0.186  u_newton_b.estimate_current[10] -> g_step[0].products_bi[15]
                            +0.226  u_update.row_phase[0] -> u_update.multiply_b[7]
                            +0.254  u_update.task_kind[1] -> u_update.multiply_b[21] (and [22], [23])
    lane func hold, fast    +0.057  u_update.rate_req_data[9] -> rate_req_data[9]
                            +0.064  u_cfg.u_arbiter.write_data[63] -> u_rowbuf A_DIN[63]
                            +0.069  u_cfg.state_write_data[57] -> u_state_r A_DIN[57]
    lane shift setup, slow  +17.133 out_valid -> out_valid (port)

Not fixed and not checked
=========================

- The top's global routing ended with 236 tracks of overflow, beside and above
  the PHY's northeast corner; detailed routing left no violation and the DRC is
  clean.
- Signal wires of 31 nets run in the 7.56 um strip between the die's south edge
  and the core under the PHY, inside its 15 um keep-out, which the layout's
  routing obstructions do not cover (found by reading the final DEF; no check
  of the project or the sign-off covers it).
- The PDK's extra DRC rules were not run at either level.

.. image:: img/reset-crossings-1.png
   :width: 640
   :alt: Routed top of run release-1.3, the same layout as run reset-crossings-1
