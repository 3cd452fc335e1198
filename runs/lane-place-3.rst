=========================================
lane-place-3: lane on the RTL of 7e9044e
=========================================

The lane was synthesized and placed again on the RTL of commit 7e9044e, the
RTL of every later commit. A clean checkout of commit 419d2d0 gave the same
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-2
     - lane-place-3
   * - Cells at synthesis
     - 52,693
     - 52,603 (52,835 by the sign-off's size count, limit 54,000)
   * - Placed cells
     - 57,355
     - 57,395, cell area 868,561 um2
   * - Utilization
     - 53.1%
     - 53.1%
   * - Setup WNS, slow corner, placed
     - +0.605 ns
     - +0.053 ns
   * - Setup WNS after a global route
     - +0.706 ns
     - +0.185 ns
   * - Overflow after global route
     - 1 track
     - 6 tracks, tightest 101% at (734, 504) um
   * - SRAM read paths, worst
     - +1.108 ns
     - +1.090 ns (``u_state_r``)
   * - Reset to SRAM enables, worst hold
     - 0.601 ns
     - 1.561 ns
   * - Scan chains
     - 1,605 to 1,606
     - 1,603 to 1,607 flip-flops

The worst path is not logic. It is the recovery check of the solvers' valid
registers against the core reset, which the placement's repair strings
through 25 buffers in series::

    u_reset_sync.second_stage/Q       0.310
    ... 25 rebuffer and load_slew buffers ...
    u_newton_b.valid[4]/RESET_B       5.439 arrival, recovery, slack +0.053

The reset net has no buffer tree of its own yet, so repair grows a
chain on it. A buffer tree for the reset, built like the clock tree, is work
for the clock-tree stage; the figure is still inside the trial's bound of
-0.365 ns.

.. image:: img/lane-place-3.png
   :width: 300

The floorplan is that of lane-place-2.
