=================================================
lane-route-1: first clock tree, routing and GDS
=================================================

The lane of lane-place-3 was taken through the clock tree, global and
detailed routing, antenna repair, fill cells and the GDS merge, on the RTL of
commit 7e9044e, and then through a whole sign-off run.

Before the tree, the scan enable and the core reset got buffer trees of their
own. The placement's repair had strung up to 20 buffers on the scan enable and
25 on the reset, so the recovery check at the far solvers had 0.053 ns left.
With a tree of fanout eight (scan enable: 6,465 loads, 1,170 cells in four
levels; reset: 843 loads, three levels) that check had 1.445 ns after the
clock tree::

    u_reset_sync.second_stage$_DFF_P_/Q     2.116
    ... tree and repair buffers ...
    u_newton_b.valid[2]$_DFF_PP0_/RESET_B    7.081 arrival, recovery, slack +1.445

The clock tree keeps eight loads on each leaf and 0.15 ns of skew. The SRAMs'
clock pins sit on the register tree, 0.045 to 0.071 ns ahead of the registers'
mean arrival of 1.772 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS after the tree, slow / fast
     - +0.693 / +1.921 ns
   * - Hold WNS after the tree, slow / fast
     - +0.209 / +0.084 ns
   * - Global route overflow
     - 14 tracks, cleared by detailed routing
   * - Router violations, antenna violations
     - 0, 0 (146 repaired in global routing)
   * - Layout time, eight threads
     - 39 s clock tree to routing, 2 minutes to GDS

The sign-off run passed every check it finished except three. Most checks
failed only on pending rows that no longer failed. ``electrical`` found three
scan ports without a buffer (``scan_in[2]``, ``scan_out[0]``,
``scan_out[1]``), because the chain ports are made after the flow buffers its
ports. ``mutants`` stayed at 25 of 30. DRC passed the main, front-end,
back-end and well decks and five of the seven extra decks with no marker. The
extra decks run one a core, and two had not finished after 59 minutes, so the
run was stopped there.

Fixes: the stitch now puts a buffer at each chain port and keeps it from timing
repair, which took one out (``scan_in[0]``) in the next build, and the
sign-off leaves out the PDK's extra rules as a release does. Both went into
lane-route-2.
