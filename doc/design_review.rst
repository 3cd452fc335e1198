=======================
Banjo-OAC design review
=======================

Working concrete cases through the architecture of Banjo-OAC (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's hazards) found the faults in the
table, each shown with a failing case. The Banjo-OAC specification and the
Banjo-OAC interface specification carry every fix.

The last column names the testbench test, flow run or check that exercises
each case. The top-level testbench has eight tests (workload, reset_core,
reset_ahb, reset_sweep, malformed_lines, malformed_sof, skew and
save_restore), and on the patched top three more (code_limit, clamp_status
and bus_reset_launch). The lane's bench adds edge_ring (run bench-2). Each
checks every PHY word against the reference model. The flow runs are listed in
the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Checked by
   * - R1
     - High
     - A zone at full drive sums 4,096 x 1,023 = 4,190,208, which wraps a
       21-bit sum. A mean code of 600 then reads as 88, so the brightest zones
       age at the rates of dim ones. The last zone row, with 3,584 pixels, also
       reads 12.5% low.
     - Sum code[9:1], so that 4,096 x 511 fits 21 bits. The bin is the top
       four bits of the mean, and the last zone row is scaled by 64/56.
     - Run workload: frame 1 holds a full-white zone and a full-white last
       zone row. Their bins in the model are checked to be 15, and the states
       after the frame's update passes are read back and compared with the
       model.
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
     - Runs reset_core (``rst_n`` at line 12 of a frame, then a frame after
       the lanes are enabled again), malformed_lines (a frame started at once
       after line errors, an early ``sof`` on every lane) and malformed_sof
       (lines without ``sof`` right after enable, an early ``sof`` on every
       lane). Each is followed by a frame checked against the model under a
       watchdog.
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
     - Run skew: lane 1 late by SKEW_LIMIT with a worst latency of exactly 32
       cycles, then by one cycle more, which sets ``skew_err``, and a
       realigned frame. Run malformed_lines: a 959-pixel line on lane 1, a
       500-pixel and a 1,000-pixel line on lane 2, ``line_err`` on both.
       Run malformed_sof: a false ``sof`` on lane 1 sets ``align_err`` or
       ``skew_err``.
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
     - Run save_restore: state reads, writes and a broadcast with
       ``update_en`` set end with ERROR, a save after ``STATUS.update_idle``,
       a core reset at minimum length, a restore read back exactly, and the
       first frame after it checked against the model
   * - R5
     - High
     - ``hresetn`` at minimum length while a lane memory access waits behind
       the engine. Both bridge halves went idle, but the core side still held
       the access, so the next AHB access either hung the bus or got the old
       word with OKAY.
     - The core half completes an access that it was given and discards the
       answer. The ``hclk`` half resumes from the core half's state when it
       leaves reset and holds the data phase of the next accepted transfer
       until the core half is idle. IDLE, BUSY and unselected cycles get a
       zero-wait OKAY meanwhile. ``hresetn`` reaches the slave without a
       synchronizer, so a transfer in the first cycle after its release is
       served. An access in flight when ``rst_n`` asserts ends with ERROR.
     - Runs reset_core and reset_ahb: each reset with AHB transfers in flight
       and pixels flowing, then a read started in the first cycle after the
       release, repeated after an ERROR, with its data checked. Run
       reset_sweep: each reset alone and both together at minimum length, in
       every cycle of the first and last 16 of a bridge transfer and of a lane
       memory access behind the engine and at a stride between, each followed
       by such a read.
   * - R6
     - Medium
     - Parameters taken over at ``sof`` came after rows 0 and 1 had been
       computed with the old ones, so every change showed a one-frame band at
       the top of the panel. Lane writes that straddle a frame left a seam
       between lanes.
     - A commit request in ``CTRL``. The top sends ``frame_commit`` to all
       lanes at the aligned output ``sof``, and each lane applies the new
       parameters at its commit point, before it loads rows 0 and 1.
     - Run workload: a commit requested before frame 1, new parameters staged
       in every lane at line 40, ahead of the commit point, and frame 2
       checked against the model in the committed parameters
   * - R7
     - Medium
     - Gating the solvers by input valid freezes the last 12 to 19 pixels of a
       line in the pipeline until the next line starts. Their latency exceeds
       32 cycles, and the last zone row's sums are never complete within the
       frame.
     - Each solver stage's clock gate is enabled by that stage's own valid.
       The valid pipeline is not gated.
     - Run workload: frame 2 has 6,000 cycles of blanking after line 12, and
       the latency of that line's last pixels counts in the worst-latency
       figure
   * - R8
     - Medium
     - A second Newton step adds at least 128,700 um^2 to a lane, which the
       first outline cannot hold at 56% utilization.
     - ``NEWTON_ITERS`` is set at the first synthesis and the outline is
       derived from that netlist. Both values keep the latency within 32
       cycles.
     - Run lane-synth-1: 56,782 cells at ``NEWTON_ITERS`` = 1 and 79,352 at 2,
       so 1 is used. The outline is derived from it and from run lane-place-1
       (Banjo-OAC specification, section Outline). The planned size of 53,000
       cells was then taken from this run.
   * - R9
     - High
     - Turned a quarter turn, the SRAMs' Metal4 supply bars run horizontally,
       parallel to the lane's Metal5 straps. The straps cannot cross them, so
       the SRAMs are unpowered or short of supply.
     - No Metal5 straps over the SRAM columns. TopMetal1 straps cross the bars
       and reach them through via stacks, in a macro grid for each column.
     - Runs lane-place-2 and top-place-2 build the grid. The record of
       lane-place-2 shows it, with three TopMetal1 straps over each SRAM
       column's ``VDD``, ``VDDARRAY`` and ``VSS`` bars and Metal5 straps over
       the logic only. The lane's flow check (``make ci-flow``) finds ``VDD``
       and ``VSS`` each a connected grid, macros included, at global
       placement. The sign-off's grid and IR checks pass on the routed lane
       (run lane-route-2): 0.056% static drop at the workload's 59.2 mW.
   * - R10
     - Medium
     - Every grid stopped at the PHY keep-out and only ``VDDA`` reached the
       PHY, so its 20 mA had no return and its digital side no supply.
     - The PHY abstract has ``VDD``, ``VSS`` and ``VDDA`` pins on TopMetal2,
       joined by straps of their own across the keep-out. The return counts in
       the top's ``VSS`` share. No ``VDD`` current is assumed, and the figures
       say so.
     - Run top-place-2 joins the PHY's ``VDD`` and ``VSS`` bars to the strip's
       straps and its ``VDDA`` bar to a block pin on the south edge. The top's
       flow check (``make check-flow-top``) finds ``VDD``, ``VDDA`` and
       ``VSS`` each a connected grid on the placed top, and the floorplan
       check (``make check-floorplan``) finds nothing in the keep-out but the
       PHY's own nets and TopMetal2 straps. The same check on the routed top
       of run release-1.3.1 (``make check-floorplan-final``) finds no wire of
       another net in the keep-out, from the die edge up. On the routed top of
       run release-1.1 the sign-off's grid, IR and LVS checks pass, and the
       project's supply check finds the ``VDDA`` drop at the PHY pins
       6.78 mV (0.565%) and every wire and via of ``VDDA``, ``VDD`` and
       ``VSS`` within DCCURRENTDENSITY, at worst 0.165 of it (``VSS``) †.
   * - R11
     - Medium
     - The SRAMs' clock-to-output of 5.15 to 5.40 ns at the slow corner leaves
       well under 1.5 ns of the period. A rate table 1.6 mm from the server
       could not meet it.
     - Every SRAM's read data is registered beside its pins with no logic in
       between.
     - Runs lane-place-2 and top-place-2. At placement the worst SRAM read
       path has +1.108 ns of slack at the slow corner in the lane
       (``u_rowbuf``) and +1.092 ns at the top (``u_rate_g``). Routed, with the
       SRAM clock pins on the register tree, every path meets setup at the
       slow corner: worst slack +0.712 ns in the lane and +0.907 ns at the
       top (run release-1.1).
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
     - Run malformed_sof: a false ``sof`` on lane 1 in the middle of a frame,
       no deadlock under a watchdog, and recovery at the next frame started
       on all lanes in step
   * - R13
     - High
     - The Newton step turns the brightest pixels of an aged zone black. With
       A = 0.5, B = 0.15 and a target of 1.0, I0 = Lt/A = 2, and one step
       gives I = 2 - (1 - 0.6 - 1)/(0.5 - 0.6) = -4, clamped to 0.
     - Saturate to code 1023 when I0 or an iterate reaches full scale, or the
       step's denominator is zero or negative.
     - The model check's directed case (``make model-check``): code 1023 for
       A14 = 4096, B14 = 2458 and Lt = 4095 at one and two Newton steps. Every
       code of the testbench's runs is compared with the model.
   * - R14
     - High
     - An asynchronous assertion of the core reset can clear the registers
       that drive an SRAM's pins in the middle of a cycle while a state word is
       being written, and corrupt that word. A synchronous assertion alone
       leaves the hazard, because those registers are cleared through their
       asynchronous pins, whose clear-to-output arcs static timing does not
       propagate. Run lane-place-1 found no timed path from the synchronizer
       to the SRAM enables.
     - The core reset is asserted synchronously, and each SRAM wrapper ANDs
       the macro's ``A_MEN`` with the synchronized core reset, so the macro is
       blocked by an ordinary timed path from the edge at which the reset
       takes effect. The minimum reset length covers the synchronizer.
     - The reset-path check (``make check-reset-paths``) times every SRAM
       enable from the synchronizer, for setup and hold. On runs lane-place-2
       and top-place-2 every enable has a hold slack of 0.6 ns or more, and
       the check's refusal test (``make check-reset-paths-test``) fails on an enable
       cleared only through an asynchronous pin. The hazard itself cannot be
       shown in simulation, and the timing check shows the fix.
   * - R15
     - Medium
     - The rounding LFSR restarts from its reset value at every power cycle.
       A panel that is switched on for short periods replays the same rounding
       values each time, so states that meet no decrement in that sequence
       never age.
     - The LFSR is readable and writable through the lane's configuration
       window and is saved and restored with the states.
     - Run save_restore: the LFSRs saved, a core reset, a write of 0 read
       back as 1, and the LFSRs restored and read back equal to the saved
       values
   * - R16
     - Medium
     - After power-up the lanes load rows 0 and 1 from unrestored states with
       reset parameters before software can restore or write them, so the
       first frame is wrong.
     - A lane enable bit, cleared by reset. Enabling applies the written
       parameters and loads rows 0 and 1, and ``pix_ready`` stays low until
       then.
     - Run workload: the first frame after enable, checked against the model
       from its first row. Run save_restore: the first frame after a core
       reset, restore and enable.
   * - R17
     - High
     - The 160 pixel ports ran straight to the lanes' pins, where the top had
       no rows, so no port had a buffer of the top's own and the top could
       not be signed off.
     - A band of four rows along the north edge, one buffer under each pin,
       its height taken from the north margin and the channels, not from the
       strip.
     - Run top-route-5: the sign-off's ``port_buffers`` item finds no
       unbuffered port; the outline check holds the die to its area goal.
   * - R18
     - High
     - The strip's routing passage above the PHY, 124.9 um tall, must carry
       every link between the strip's west half and lanes 2 and 3 as well as
       the PHY register's bits, which the placer spread 1 mm east of the PHY:
       global routing overflowed by 257 tracks.
     - The PHY register is held to a band over the PHY's pins, and the passage
       is 143.8 um tall.
     - Run top-route-5: no overflow at global routing, with the congestion
       pictures before and after.

Code ceilings
=============

Release 1.2 adds the code ceilings (``CODE_LIMIT``) to the routed top of the
corrected base (run closure-5) as an ECO. Working cases through the
requirements, both specifications and the change found the faults below. Run
+test=code_limit is the testbench's test of the change. Run release-1.2 signs
off the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Checked by
   * - R19
     - High
     - The zone sums use the codes before the ceiling. With ``CODE_LIMIT``
       red = 256 on a full-white zone the solver gives 1023, the sum is
       4,096 x 511 = 2,093,056, bin 15, while the panel is driven at 256
       (code[9:1] = 128, sum 524,288, bin 4). The limited zone ages too fast.
     - None in the RTL: the lanes are frozen, and the ceiling stays at the
       PHY's data. The specification states the deviation, with this case as
       its error per frame, and that a ceiling below the codes makes the aging
       estimate pessimistic. The integration notes say the same to software.
       Moving the ceiling into the lane is left to a later release.
     - Run +test=code_limit, against the reference model, which sums the
       codes before the ceilings
   * - R20
     - High
     - A write in the ``sof`` cycle cannot be placed from the ports. A mutant
       that loads the active ceilings from the next value of ``CODE_LIMIT``
       gives the same output as a write stored one edge earlier, and the
       specification named two different edges as the write's cycle.
     - The store edge is defined once, as the ``clk`` edge at which
       ``oac_code_limit`` stores the write. In RTL simulation it is the fifth
       ``clk`` edge after the write's launch edge, the ``hclk`` edge at which
       the bridge samples ``hwdata``, and the sof edge follows from the pixel
       ports, so a testbench places the store edge on the sof edge.
     - Run +test=code_limit: a write stored on the sof edge
   * - R21
     - High
     - No physical plan or results for the change as an ECO: placement of the
       new cells, the netlist and parasitics of the hand-off views, the RTL
       against which equivalence is proved, and the ECO's sign-off
       configuration.
     - The Banjo-OAC specification, section Functional ECO of the code
       ceilings, gives the start, the cell changes from the two syntheses,
       placement, clock and scan, routing and repair, the sign-off
       configuration with its goals, and equivalence with the patched RTL.
       The hand-off views come from the ECO's database.
     - Run release-1.2: the ECO's sign-off and every own check on its top
   * - R22
     - Medium
     - The claim that the ceiling adds no cycle at 137 MHz has no timing
       support. The path runs from a head's ``sof`` marker through the choice
       between ``CODE_LIMIT`` and the active ceilings, 12 ten-bit comparisons
       and 120 selections to the PHY register, and would cross about 2.3 mm
       from the west end.
     - ``oac_code_limit`` holds both registers and the minimum and stands
       beside the PHY register band. The path has its budget in the
       Banjo-OAC specification, section Timing of the ceiling path. Only
       register-to-register paths of the write and the read-back cross the
       strip.
     - Run release-1.2, sign-off slack of the top in ``func`` at the slow
       corner
   * - R23
     - Medium
     - The scan of the 60 new flops is not specified.
     - They are scan flops, joined by the ECO to the ``clk`` chain that passes
       nearest to them, after that chain's nearest flop and never between the
       two stages of a synchronizer. The scan shift check covers every chain.
     - Run release-1.2, scan shift through every chain of the ECO's top
   * - R24
     - Medium
     - The ``frame_commit`` trigger is ambiguous. In drop mode with a commit
       pending, lane 0's head holds ``sof`` while lanes 1 to 3 present heads
       without it, so the PHY register loads a word carrying ``sof`` with
       ``valid`` = 0. One reading pulses at once, the other at the emitted sof
       word.
     - The sof word is defined once, in the interface specification, as the
       word that the PHY register takes while the path emits it and whose lane
       0 code carries ``sof``, as the RTL forms ``sof_emitted``. Both
       ``frame_commit`` and the ceilings use it.
     - Run +test=code_limit for the ceilings. No listed run holds a commit
       pending through this case.
   * - R25
     - Medium
     - The outcome of a ``CODE_LIMIT`` write abandoned by ``hresetn`` depends
       on an unstated internal event. Case: ``hresetn`` falls in the first
       cycle of the write's data phase.
     - The slave launches an access at its launch edge, the ``hclk`` edge
       that ends the first data-phase cycle. With ``hresetn`` low at that
       edge the write has no effect, and with ``hresetn`` falling after it
       the write is stored at the fifth ``clk`` edge after it.
     - Run +test=code_limit
   * - R26
     - Low
     - (a) Every code on the PHY's ``data`` was said to be limited by the
       active ceilings, though a loaded word with ``sof`` that is not emitted
       is limited by ``CODE_LIMIT``. (b) The reset edges were given as the
       second edge, though a synchronizer can take one more. (c) The ``ID``
       value, the reset value of ``CODE_LIMIT`` and the load rule were stated
       in several places.
     - (a) Both statements now hold for words with ``valid`` = 1 only. (b)
       The second edge, or the third when ``rst_n`` changes inside the
       sampling window of the synchronizer's first flop. (c) Each rule stands
       once, in the interface specification, and the specification refers to
       it.
     - None, a change of the text

Clamp status
============

Release 1.3 adds the flag ``STATUS.clamped``, first as a metal-only ECO on the
routed top of the code ceiling ECO (run eco-clamp-2) and in the release in the
top built from the patched RTL. Working cases through the requirements, both
specifications as first drafted and the change, before the RTL was written,
found the faults below. Test +test=clamp_status is the testbench's test of the
change. Run release-1.3.1 signs off the top that holds it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Checked by
   * - R27
     - High
     - The routed top of release 1.2 holds no spare cells: its ECO swept the
       cells that drove nothing and refilled the sites. The flag needs 3 to 6
       flops and 15 to 25 gates, so it cannot be made in metal alone. The set
       term also crosses about 1.4 mm of the strip, 0.24 pF of wire, over the
       0.3 pF limit of a drive-1 cell.
     - Both base levels carry spare cells (specification, section Spare cells
       and room for ECOs), with ``buf_2`` cells among them for long nets, and
       the ECO starts from the code ceiling ECO on that base.
     - ``make spare-report``; the ECO's sign-off (goals on cells added,
       removed, moved and resized, and the electrical check)
   * - R28
     - High
     - The draft set the flag at the PHY register's load edge, through the
       comparisons, a 12-input OR and the late emit decision. That path
       starts as the ceiling path, the top's worst at +0.418 ns (run
       release-1.2), and adds two or three gate levels in drive-1 spares,
       about 0.25 to 0.45 ns, which a metal-only ECO cannot repair.
     - Each lane's three results are ORed and registered on every edge, with
       no enable, and the set term ``phy_valid & |lowered_word`` is formed in
       the next cycle from registers. The path after the comparison is as deep
       as the ceiling path's selection and hold multiplexer. The flag sets one
       edge later, as the alignment and skew flags do after their events.
     - Sign-off slack of the top built from the patched RTL (run
       release-1.3.1)
   * - R29
     - Medium
     - With ``CODE_LIMIT`` red = 800 and a lane's red code of 900, the PHY's
       ``data`` carries 800, equal to the ceiling. The draft compared "the
       word's codes", which are after the ceiling, with the ceiling, so the
       flag never set.
     - The interface specification compares the lane's code before the
       ceiling and says that this code is not visible at the ports.
     - Test +test=clamp_status, by each lane and color
   * - R30
     - Medium
     - The new flops must be in a scan chain for full scan, and the draft did
       not say how. ``lowered_word`` stands at the PHY register band, the
       sticky flop and its enable at the register block.
     - The ECO joins each new flop to the nearest chain of ``clk`` by metal,
       and the specification's section on the ECO gives the chains and their
       lengths.
     - ``make scan-shift`` on the ECO's netlist
   * - R31
     - Medium
     - The draft's ``ID`` of 0x0AC0_0106 matched neither value that the
       integration notes tell software to test, so a driver would skip the
       ceilings and run the panel unprotected.
     - ``ID`` is 0x0AC0_0103. Bits 7:0 give the release's minor number, and
       the notes test for 0x0AC0_0102 or more for ``CODE_LIMIT`` and
       0x0AC0_0103 or more for ``clamped``.
     - Test +test=clamp_status reads ``ID``
   * - R32
     - Medium
     - The first model set the flag at the load edge, one edge before the
       specification, so a bench built on it would fail the RTL in the case
       of a read or a clear at that edge.
     - The model sets the flag one edge after the load, as the specification.
     - Test +test=clamp_status, a set and a clear in one cycle
   * - R33
     - Low
     - Release 1.2 software that writes all ones to ``IRQ_EN`` and clears
       only ``STATUS[1:0]`` gets an ``irq`` that never falls once a ceiling
       acts.
     - The interface specification and the integration notes warn of it.
     - None, a change of the text
   * - R34
     - High
     - ``hresetn`` falls 100 to 300 ps before the edge that launches a read
       after a write. It clears the slave's state and launch registers at
       once, inside the setup window of the bridge's request toggle and held
       request, which only the core reset clears. The toggle flips while the
       held write flag, address and data keep parts of the last write, and
       the core half writes that data to an address that software never
       named.
     - The slave raises a request flop, which the bridge takes through a
       synchronizer. Its address registers have no reset, the held request
       follows them up to the edge after the request is first sampled, and
       the toggle flips only if the request is still there at the next
       sample.
     - ``make check-reset-crossings`` and its refusal test; test
       +test=bus_reset_launch, ``hresetn`` at every edge from the address
       phase to T + 3
   * - R35
     - High
     - ``rst_n`` falls 100 to 300 ps before an ``hclk`` edge while a read
       waits for the core half. The ``hclk`` view of the core reset clears the
       request toggle and the acknowledge synchronizer at once, and the
       slave's state, ``hresp``, ``hreadyout`` and ``hrdata`` take the view
       and the bridge's idle flag through separate logic, so a split capture
       ends the read OKAY with the previous access's data.
     - The ``hclk`` view of the core reset asserts on the second ``hclk``
       edge, and the core half's reply registers have no reset.
     - ``make check-reset-crossings``; tests reset_sweep and reset_core, with
       the OKAY window of the interface specification
   * - R36
     - Medium
     - The held request, cleared by the ``hclk`` view of the core reset as
       ``rst_n`` falls, feeds the core half's request registers, which the
       core reset clears two or three ``clk`` edges later. A request taken in
       between carries a mix of old and cleared fields into a register or
       memory write.
     - The held request has no reset, so only a new launch changes it.
     - ``make check-reset-crossings``
   * - R37
     - Medium
     - The lane's constraints bound ``rst_n`` inside the lane by the period
       less 1.5 ns and the top's bound its route to the lanes by the period
       less 1.0 ns, 12.1 ns for a path that must fit one 7.299 ns period. A
       lane hardened to its own bound passes its sign-off and fails only flat
       timing.
     - The top's route gets 5.0 ns and the lane the period less 5.0 ns.
     - Both levels' sign-off and flat timing (run reset-crossings-1)

Verification status
===================

The figures below come from the sign-off command's runs on the RTL of commit
7e9044e, with the testbench as it now stands (run bench-2).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - Testbench
     - All pass: nine runs in 45.2 s at the lane level, eight in 27.2 s at
       the top level
   * - Mutant check, top level
     - Passes its limits. 29 of 30 mutants are caught over all modules (one
       more proved equivalent) and 20 of 20 in the control logic.
   * - Mutant check, lane level
     - Passes its limits. 27 of 30 mutants are caught over all modules and 20
       of 20 in the control logic.
   * - Coverage
     - 97.9% of lines and 96.8% of branches at the top (run top-route-2),
       98.3% and 97.2% for the lane's modules (run lane-route-3). Coverage
       runs in continuous integration at both levels.

No surviving mutant was removed by a change to the design. The top level's one
survivor, a bit of the ring-slot sum in ``lane_update``, acts only once the
frame base plus the row reaches 18, which needs row 16 of a 17-row frame. That
lies beyond the eight runs' 40 s budget, and the test ``long_zone_rows``
outside the list catches it (run bench-1).

The run ``edge_ring`` catches two former lane survivors: it runs a frame of
five zone rows from ring slot 2, and checks the cycle at which ``pix_ready``
rises after an early ``sof`` against the rule in the interface specification.
The lane level's three remaining survivors change no output that the top-level
testbench can see, and are known weaknesses of the mutant draw:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Place and mutation
     - Why no run catches it
   * - ``lane_accum``, bit 1 of the bin count held at 1
     - The forced bit enters the third step of the count only when the scaled
       sum is 21 or more, and the count is then already 2. No output changes,
       but the check did not prove it equivalent in its time.
   * - ``lane_edge_buffer``, the fall-through slot constant
     - It applies only to a slot index of 3. The index register is reset to 0
       and loaded only with the next base or the ring-slot function's result,
       both 0 to 2. Not proved equivalent in the check's time.
   * - ``oac_lane``, ``out_eol`` held at 0
     - The mutant holds all four lanes' markers at 0. At the top the marker
       reaches only the comparison of the four heads, which gives the same
       result in every reachable state. It is visible only at the lane's own
       port, which the top-level testbench cannot see.

The reference model is checked on its own by ``make model-check``, which runs
its directed checks and 8,280 comparisons with independently generated
vectors, none different. ``make model-check-test`` changes one vector and
shows the check refusing it.
