=======================
Banjo-OAC design review
=======================

The architecture of Banjo-OAC was reviewed against
the requirements by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each row below is a fault that
was shown with a failing case. The Banjo-OAC specification and the Banjo-OAC
interface specification carry every fix.

The last column names the testbench run or flow run that covers the case. Of
the flow runs, lane-synth-1, lane-place-1 and top-place-1 have been made, and
their results are given where they cover a case. The other runs have not been
made yet. Each result is recorded with its run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - A zone at full drive sums 4,096 x 1,023 = 4,190,208, which wraps a
       21-bit sum. A mean code of 600 then reads as 88, so the brightest zones
       age at the rates of dim ones. The last zone row, with 3,584 pixels, also
       reads 12.5% low.
     - Sum code[9:1], so that 4,096 x 511 fits 21 bits. The bin is the top
       four bits of the mean, and the last zone row is scaled by 64/56.
     - Testbench run ``r1``: a full-white zone and a full-white last zone
       row, bins and new states checked against the model
   * - R2
     - High
     - After ``rst_n`` in mid-frame, at power-up or after an early ``sof``, no
       lane has passed a commit point, so none loads rows 0 and 1. Each waits
       for its neighbors' edge words and all four stall for good. Sums left
       over from before the reset are added into the next frame.
     - After a reset (at enable), an early ``sof`` or a frame error, load rows
       0 and 1 at once and take the next ``sof``. Hold ``pix_ready`` until the
       own rows and the neighbors' edge words are present. The first segment
       of a zone row writes its sum instead of adding. A minimum vertical
       blanking of 2 lines.
     - Testbench run ``frames``: ``rst_n`` in mid-frame, early ``sof`` and the
       first frame after reset, each followed by a frame checked against the
       model under a watchdog
   * - R3
     - High
     - One lane gets a 959-pixel line. Its FIFO level stays equal to the
       others', no error is raised, and every later PHY word pairs that lane's
       pixel p+1 with the others' pixel p. A skew below the FIFO depth could
       also push the latency past 32 cycles without an error.
     - Lanes mark ``sof`` and ``eol`` on their codes and force every line to
       960 pixels with a sticky flag. The top emits a word only when all four
       heads carry equal markers, and otherwise flags an error and drops codes
       until all four heads show ``sof``. The skew error fires at the latency
       limit.
     - Testbench run ``skew``: a short and a long line on one lane, lanes
       skewed by SKEW_LIMIT and by one cycle more, worst latency with skewed
       sources
   * - R4
     - High
     - The update engine reads a state word, waits for its rate and writes it
       back. A software restore of that word in between is overwritten with
       the decay of the old contents, and the AHB write still ends with OKAY.
       The two 32-bit halves of a saved word can also come from different
       frames.
     - ``CTRL.update_en``, cleared by reset. While it is set, state-memory
       accesses end with ERROR. Software saves and restores with it clear,
       after ``STATUS.update_idle``.
     - Testbench run ``saverestore``: a restore with ``update_en`` clear kept
       exactly, a state access with it set ending with ERROR, a save and
       restore across a core reset
   * - R5
     - High
     - ``hresetn`` at minimum length while a lane memory access waits behind
       the engine. Both bridge halves went idle, but the core side still held
       the access, so the next AHB access either hung the bus or got the old
       word with OKAY.
     - The core half completes an access that it was given and discards the
       answer. The ``hclk`` half resumes from the core half's state when it
       leaves reset and holds the next access until the core half is idle. An
       access in flight when ``rst_n`` asserts ends with ERROR.
     - Testbench run ``resets``: each reset alone at minimum length in every
       cycle of a bridge transfer and of a lane memory access, then an access
       in the first cycle after the reset
   * - R6
     - Medium
     - Parameters taken over at ``sof`` came after rows 0 and 1 had been
       computed with the old ones, so every change showed a one-frame band at
       the top of the panel. Lane writes that straddle a frame left a seam
       between lanes.
     - A commit request in ``CTRL``. The top sends ``frame_commit`` to all
       lanes at the aligned output ``sof``, and each lane applies the new
       parameters at its commit point, before it loads rows 0 and 1.
     - Testbench run ``commit``: parameters changed in mid-frame, every row of
       every lane of the next frame checked against the model
   * - R7
     - Medium
     - Gating the solvers by input valid freezes the last 12 to 19 pixels of a
       line in the pipeline until the next line starts. Their latency exceeds
       32 cycles, and the last zone row's sums are never complete within the
       frame.
     - Each solver stage's clock gate is enabled by that stage's own valid.
       The valid pipeline is not gated.
     - Testbench run ``workload``: a line followed by long blanking, the
       latency of its last pixels counted in the worst-latency figure
   * - R8
     - Medium
     - A second Newton step adds at least 128,700 um^2 to a lane, which the
       first outline cannot hold at 56% utilization.
     - ``NEWTON_ITERS`` is set at the first synthesis and the outline is
       derived from that netlist. Both values keep the latency within 32
       cycles.
     - Run lane-synth-1: 56,782 cells at ``NEWTON_ITERS`` = 1 and 79,352 at 2,
       so 1 is used. The outline is derived from it and from run lane-place-1
       in the table Cell counts and outline of the specification. The lane
       misses the planned 18,000 cells and the size bar of the limits.
   * - R9
     - High
     - Turned a quarter turn, the SRAMs' Metal4 supply bars run horizontally,
       parallel to the lane's Metal5 straps. The straps cannot cross them, so
       the SRAMs are unpowered or starved.
     - No Metal5 straps over the SRAM columns. TopMetal1 straps cross the bars
       and reach them through via stacks, in a macro grid for each column.
     - Run ``lane floorplan power-grid check``, with a picture of the grid, and
       the lane's IR drop at sign-off
   * - R10
     - Medium
     - Every grid stopped at the PHY keep-out and only ``VDDA`` reached the
       PHY, so its 20 mA had no return and its digital side no supply.
     - The PHY abstract has ``VDD``, ``VSS`` and ``VDDA`` pins on TopMetal2,
       joined by straps of their own across the keep-out. The return counts in
       the top's ``VSS`` share. No ``VDD`` current is assumed, and the figures
       say so.
     - Run ``top floorplan power-grid check`` with no unconnected supply, the
       top's IR drop on ``VDD``, ``VSS`` and ``VDDA``, and run ``VDDA drop and
       current density check``
   * - R11
     - Medium
     - The SRAMs' clock-to-output of 5.15 to 5.40 ns at the slow corner leaves
       well under 1.5 ns of the period. A rate table 1.6 mm from the server
       could not meet it.
     - Every SRAM's read data is registered beside its pins with no logic in
       between.
     - Runs lane-place-1 and top-place-1. At placement the lane's SRAM read
       paths have +1.055 to +1.158 ns of slack at the slow corner, and the
       top's rate-table read paths +1.085 to +1.094 ns. Routed timing is still
       to be run.
   * - R12
     - High
     - An early ``sof`` in one lane makes it reload rows 0 and 1 while its
       neighbors are in mid-frame. It waits for their edge words of rows 0 and
       1, which they send only at their commit point. The sources feed the
       lanes in step, so they hold back the neighbors too, and all four lanes
       deadlock.
     - A lane never stalls for a neighbor's row inside a frame. It uses its own
       edge zone and sets the sticky ``edge_miss``. At ``sof`` the wait for the
       neighbors' words is bounded to 2,048 cycles.
     - Testbench run ``frames``: an early and a missing ``sof`` in one lane
       only, under a watchdog, then a frame started in step
   * - R13
     - High
     - The Newton step turns the brightest pixels of an aged zone black. With
       A = 0.5, B = 0.15 and a target of 1.0, I0 = Lt/A = 2, and one step
       gives I = 2 - (1 - 0.6 - 1)/(0.5 - 0.6) = -4, clamped to 0.
     - Saturate to code 1023 when I0 or an iterate reaches full scale, or the
       step's denominator is zero or negative.
     - Testbench run ``white`` and the model's directed check
   * - R14
     - High
     - An asynchronous assertion of the core reset can clear the registers
       that drive an SRAM's pins in the middle of a cycle while a state word is
       being written, and corrupt that word.
     - The core reset is asserted synchronously, so the registers that drive
       SRAM pins change only inside timed paths. The minimum reset length
       covers the synchronizer.
     - The lane's timing. The paths from the core reset synchronizer to the
       SRAM pins are ordinary timed paths, and run lane-place-1 times them.
       No simulation can show the hazard itself.
   * - R15
     - Medium
     - The rounding LFSR restarts from its reset value at every power cycle.
       A panel that is switched on for short periods replays the same rounding
       values each time, so states that meet no decrement in that sequence
       never age.
     - The LFSR is readable and writable through the lane's configuration
       window and is saved and restored with the states.
     - Testbench run ``saverestore``: the LFSR saved, the core reset, the LFSR
       restored, and the next pass checked against the model
   * - R16
     - Medium
     - After power-up the lanes load rows 0 and 1 from unrestored states with
       reset parameters before software can restore or write them, so the
       first frame is wrong.
     - A lane enable bit, cleared by reset. Enabling applies the written
       parameters and loads rows 0 and 1, and ``pix_ready`` stays low until
       then.
     - Testbench runs ``saverestore`` and ``frames``: the first frame after
       reset, restore and enable, checked against the model from its first row
