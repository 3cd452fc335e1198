=============================================
top-place-2: top on the views of lane-place-2
=============================================

The top was placed again on the views of lane-place-2, after the SRAM enable
gate (commit 40b420d).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Placed cells
     - not kept
     - 19,649, cell area 381,412 um2
   * - Utilization of the top's own area
     - 34.6%
     - 34.6%
   * - Setup WNS, slow corner, placed
     - +0.718 ns
     - +0.626 ns
   * - Setup WNS after a global route
     - +0.554 ns
     - +1.004 ns
   * - Overflow after global route
     - 1 track
     - 1 track, tightest 121% at (2246, 403) um beside the PHY
   * - Rate-table read paths, worst
     - +1.085 ns
     - +1.092 ns (``u_rate_g``)

``make check-reset-paths`` reaches the three rate tables' enables with 1.1 ns
or more of hold slack. Scan chains 16 to 18 hold 1,280 or 1,281 clk
flip-flops, and chain 19 the 108 hclk flip-flops.

.. image:: img/top-place-2.png
   :width: 800

The four lanes fill the north, the PHY stands at the centre of the south edge
with the rate tables on both sides, and the top's own cells gather over the
strip between them.
