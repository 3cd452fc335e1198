=============================
top-place-1: first top layout
=============================

The top was placed on the lanes' placement views, with the four lanes in a row
on the north edge, 20.16 um channels and a 380 um southern strip. The RTL was
the working copy shortly before commit 940e306.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4759.68 x 2380.14 um (2.00:1)
   * - Top cells
     - 16,174 at synthesis (3,949 flip-flops)
   * - Utilization of the top's own area
     - 34.6% (cells, rate tables and PHY over the core less the lanes)
   * - Setup WNS / TNS, slow corner
     - +0.718 ns / 0 after placement, +0.554 ns after a global route
   * - Global-route overflow
     - 1 track, 14.6% usage
   * - Rate-table read paths, slack
     - ``u_rate_r`` +1.093, ``u_rate_g`` +1.085, ``u_rate_b`` +1.094 ns

Before port buffers were turned off at the top, ``pixN_ready`` missed by
1.3 ns: the buffers were placed in the southern strip, the only rows, and the
wires ran down and back up. The links between the top's pins and the lanes,
and from lane to lane, are now plain wires (until run top-route-5, which gave
each pixel port a buffer in the north band).

The 56% utilization cannot be reached at the top. The four lanes fix the die
width at 4,760 um, and the PHY with its keep-out fixes the strip at 275 um or
more, so the strip holds at least 1.3 mm2 for about 0.64 mm2 of contents. The
56% applies to the lane, the partition; the top's own utilization is reported
without a limit. No picture of this run was kept.
