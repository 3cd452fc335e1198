======================================================
top-place-3: top on lane-place-3, hresetn taken as is
======================================================

The top was synthesized and placed again on the views of lane-place-3, with
the RTL of commit 7e9044e: hresetn without a local synchronizer (159cd6c), the
AHB idle and edge-store fixes (68b6de8) and the colour-slice writes (7e9044e).
A clean checkout of commit 419d2d0 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
     - top-place-3
   * - Cells at synthesis
     - not kept
     - 16,145 (3,947 flip-flops)
   * - Placed cells
     - 19,649
     - 19,574, cell area 381,329 um2
   * - Utilization of the top's own area
     - 34.6%
     - 34.6%
   * - Setup WNS, slow corner, placed
     - +0.626 ns
     - +0.855 ns
   * - Setup WNS after a global route
     - +1.004 ns
     - +0.702 ns
   * - Overflow after global route
     - 1 track
     - 227 tracks, tightest 130% at (2563, 259) um
   * - Rate-table read paths, worst
     - +1.092 ns
     - +1.046 ns (``u_rate_g``)
   * - Reset to SRAM enables, worst hold
     - 1.096 ns
     - 0.866 ns

The overflow gathers at the north-east corner of the PHY's keep-out, where
the rate links of lanes 2 and 3 and the PHY's data pins east of its clock
meet the keep-out's blockage. That is the figure to clear before detailed
routing. The worst setup path is the recovery of ``u_regs.lane_idle`` against
the core reset. Scan chains 16 to 18 hold 1,280 or 1,281 clk flip-flops and
chain 19 holds 106 hclk flip-flops, two fewer than before because the bus
reset synchronizer is gone.

.. image:: img/top-place-3.png
   :width: 800
