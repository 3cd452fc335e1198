===============================
lane-place-1: first lane layout
===============================

The lane was floorplanned from lane-synth-1 and placed through detailed
placement. The RTL was the working copy shortly before commit 403d77c. The core
was sized as (1.2 x synthesized cell area + SRAM area) / 0.56.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1169.76 x 1961.82 um
   * - Core
     - 1160.16 x 1946.70 um (2.258 mm2)
   * - Placed cells
     - 57,229, cell area 868,325 um2
   * - Utilization (cells and SRAMs over the core)
     - 53.0%
   * - Setup WNS / TNS, slow corner
     - +0.517 ns / 0 after placement, +0.661 ns after a global route
       (first placement); +0.662 ns and +0.680 ns (last placement)
   * - Global-route overflow
     - 0 tracks, 16.5% usage
   * - Scan chains
     - 4, of 1,605 and 1,606 flip-flops
   * - SRAM read paths, slack
     - ``u_state_r`` +1.099, ``u_state_g`` +1.158, ``u_state_b`` +1.154,
       ``u_rowbuf`` +1.055 ns

Two placements of this RTL were made while the flow's hooks were being
finished; the table gives the first one's report and, for timing, both.
The placement met the 0.365 ns bound of the trial with margin, so no RTL path
was handed back. A later reading of the reset paths found that no timed path
led from the core reset synchronizer to the SRAM enables (see lane-place-2).
No picture of this run was kept; lane-place-2 has the same floorplan.
