====================================================
lane-place-2: lane with the SRAM enables reset-gated
====================================================

A timing check from the core reset synchronizer to the state memories' enable
pins on lane-place-1 found nothing::

    report_checks -from u_reset_sync.second_stage -to u_state_r.u_macro/A_MEN
    No paths found.

The registers behind the SRAM pins are cleared through their asynchronous
pins, and static timing does not propagate a clear-to-output arc, so a reset
taking effect in the middle of a state write changed the SRAM's pins untimed
(Banjo-OAC design review, R14). Commit 40b420d gates each wrapper's A_MEN with the
synchronizer's output. ``make check-reset-paths`` now finds every enable::

    check_reset_paths: u_rowbuf.u_macro/A_MEN max slack 5.068 ns
    check_reset_paths: u_rowbuf.u_macro/A_MEN min slack 0.994 ns
    check_reset_paths: u_state_b.u_macro/A_MEN min slack 0.835 ns
    check_reset_paths: u_state_g.u_macro/A_MEN min slack 0.601 ns
    check_reset_paths: u_state_r.u_macro/A_MEN min slack 2.371 ns
    check_reset_paths: pass, 4 enable pins timed from the reset synchronizer

and ``make check-reset-paths-test`` shows it refusing the old structure.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-1
     - lane-place-2
   * - Cells at synthesis
     - 52,650
     - 52,693
   * - Placed cells
     - 57,229
     - 57,355
   * - Utilization
     - 53.0%
     - 53.1%
   * - Setup WNS, slow corner, placed
     - +0.517 ns
     - +0.605 ns
   * - Setup WNS after a global route
     - +0.661 ns
     - +0.706 ns
   * - Overflow after global route
     - 0
     - 1 track
   * - SRAM read paths, worst
     - +1.055 ns
     - +1.108 ns (``u_rowbuf``)

The worst path of the lane is now the reset's recovery check at
``u_input.wait_count``, +0.605 ns, through a chain of eighteen repair buffers
on the reset net; the clock tree and a reset tree will change it.

.. image:: img/lane-place-2.png
   :width: 300

The SRAM columns stand in the southern two fifths: ``u_state_r`` on the west
edge, ``u_state_g`` and ``u_state_b`` back to back between the two strips, and
``u_rowbuf`` on the east edge. The pixel datapath fills the north.

The lane's grid, checked in the same flow by ``make ci-flow`` at global
placement, passes ``check_power_grid`` on VDD and VSS::

    check_flow: pass supply VDD passes check_power_grid
    check_flow: pass supply VSS passes check_power_grid
    check_flow: pass every supply pin is on a net

The picture below shows the grid without the logic cells: vertical TopMetal1
straps, three over each SRAM column's VDD, VDDARRAY and VSS bars, and the
Metal5 straps over the logic only (Banjo-OAC design review, R9). It was made with
``IMAGE_GRID_ONLY=1`` and ``scripts/layout_image.tcl`` from this run's DEF.
No IR drop has been computed yet.

.. image:: img/lane-grid-2.png
   :width: 300

