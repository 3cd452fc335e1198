=====================================================================
reset-crossings-1: the top built anew with the reset-crossing mend
=====================================================================

The top now takes the released RTL with three patches, the code ceilings,
the clamp status flag and the mend of the bus side's reset crossings, and is
laid out by a new run instead of by ECOs on the routed base. The lane's and
the top's shares of ``rst_n`` were changed at the same time (lane: the period
less 5.0 ns, top: 5.0 ns to the lanes' pins). Both levels were built from the
RTL to GDS in an empty build folder at commit 4c1e951 with these changes in
the working tree, the commits that followed (aeb7ab3 to 5ee387c) differing
from it in documents, the testbench patch and the budget check alone. The
layout steps took about 15 minutes and each level's sign-off about 20.

Causes and fixes
================

Three paths took a reset that asserts asynchronously, or a flop that it
clears, as data or enable of a flop on another reset. The new reset-crossing
check lists them on the top without the mend (its refusal test), 33 flop
inputs in all, among them::

    CROSSING u_ahb_slave.state (bus_reset_n) -> u_reg_bridge.request_toggle D (core_reset_bus_n)
    CROSSING launch_address (bus_reset_n) -> u_reg_bridge.held_address D (core_reset_bus_n)
    CROSSING reset net core_reset_bus_n (core_reset_bus_n) -> u_ahb_slave.state D (bus_reset_n)
    CROSSING u_reg_bridge.request_toggle (core_reset_bus_n) -> hrdata D (bus_reset_n)
    CROSSING u_reg_bridge.held_address (core_reset_bus_n) -> request_address D (core_reset_n)

The first two are the launch race of ``hresetn`` (design review, R34), the
next two the split capture of the core reset's view on ``hclk`` (R35), and the
last the held request cleared under the core half's request registers (R36).
On the patched top the check finds ``hresetn`` the only reset that asserts
asynchronously, and one path from it, into the first flop of the bridge's
launch synchronizer::

    check_reset_crossings: 276 flops, 3 resets, 1 asserted asynchronously
    SYNCHRONIZER launch (bus_reset_n) -> u_reg_bridge.u_launch_sync.first_stage D (core_reset_bus_n)
    check_reset_crossings: pass

The lane's sign-off and the top's were run before the testbench patch existed,
with the testbench of the twice-patched top in its place, so the top's bench,
coverage, mutant and gate-level runs failed there on the old bridge timing
(for example ``access in flight when rst_n fell ended OKAY, expected ERROR``,
an access answered between the fall of ``rst_n`` and the second ``hclk``
edge, which the new specification allows). With the patch, the function
checks of both configurations pass (CI): the top's bench 15 of 15 items,
coverage 97.9% of lines and 96.9% of branches, and 29 of 30 mutants caught,
the survivor being the known one in ``lane_update``'s ring-slot sum (Banjo-OAC
design review, Verification status). The sign-off's verdicts on this build::

    FAIL  record       15 of 17 items passed   (lane; a run without --record)
          fail setup_slack_ns: 0.18608, recorded as 0.56761 (within 0.146)
    SIGNOFF FAIL oac_lane (not signed off): 29 passed; failed: record
    SIGNOFF FAIL banjo_oac (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels, record

Every layout check of the top passed (DRC, LVS, routing, antennas, grid, IR,
slack, clocks, electrical, constraints), and so did every own check on this
build: both final netlists equivalent to their RTL, the reset-crossing check
and its test, scan shift, four-state reset, latency, outline, current density
and the ``VDDA`` drop, flat timing and its test, the lane views and their test,
the budget check and its test, the summed IR drop and its test, and the spare
report and its test.

The lane lost setup slack against run spares-2 (+0.568 to +0.186 ns), though
its synthesis is the same (52,599 cells): its constraints changed, so placement
and routing, which follow the timing, came out differently. Its worst path is a
Newton step's multiply, not ``rst_n``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - spares-2 (base) / eco-spares-3 (code ceiling)
     - reset-crossings-1
   * - Lane setup / hold, sign-off (ns)
     - +0.568 / +0.028
     - +0.186 / +0.064
   * - Top setup / hold, sign-off (ns)
     - +0.715 / +0.085 base; +0.164 / +0.061 code ceiling
     - +0.089 / +0.065
   * - Flat ``func``: setup slow / hold fast (ns)
     - +0.163 / +0.061 (code ceiling)
     - +0.084 / +0.064
   * - Flat across the lane boundary: setup / hold (ns)
     - not recorded
     - +1.692 / +0.152
   * - PHY pins, written view: setup slow / hold fast (ns) †
     - +3.797 / +0.126 (code ceiling)
     - +4.197 / +0.065
   * - ``rst_n``: top's route to lane 3, slow (ns)
     - up to 6.299 allowed
     - 1.508 of 5.0 at the pin (budget check); 1.49 in the route
   * - Closest port group (ns)
     - scan output -0.023 over (code ceiling)
     - pixel inputs +0.095 at ``u_lane1/pix_r[9]``
   * - Top cells, synthesis / placed with spares
     - 16,137 base
     - 16,880 / 22,809
   * - Top cell area with spares (um^2)
     - 405,598 base; 416,870 code ceiling
     - 423,105
   * - Lane cells placed with spares, cell area (um^2)
     - 61,153, 934,164
     - 60,796, 919,669
   * - Summed IR drop VDD / VSS, ``VDDA`` (mV)
     - 0.837 / 1.305, 6.778
     - 0.831 / 1.252, 6.778 †
   * - Power, lane / block (mW)
     - 60.2 / 287.2 (code ceiling)
     - 60.4 / 287.9

Figures marked † rest on the PHY's written view.

The top's worst setup path is the alignment FIFO path into lane 0's head
register, as the ECO's stage reported it on the final layout::

    +0.084  u_phy_path.g_fifo[3].u_fifo.recent_writes[1] -> u_phy_path.g_fifo[0].u_fifo.head_word[8]
    +0.303  u_phy_path.g_fifo[0].u_fifo.head_word[31] -> u_code_limit.lowered_word[0]
    +0.372  u_phy_path.g_fifo[3].u_fifo.head_word[31] -> u_phy_path.phy_data[90]

The spare cells stand as before (1,071 in the lane, 399 in the top), and the
free sites within 100 um of the PHY register and of the register block are
51,745 and 203,385 um^2, against a minimum of 17,086.

.. image:: img/reset-crossings-1.png
   :width: 640
   :alt: Routed top of run reset-crossings-1

Not checked here: the release sign-off with the testbench patch, which run
release-1.3 makes on a clean checkout.
