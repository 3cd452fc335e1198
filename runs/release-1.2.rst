==========================================================================
release-1.2: the code ceilings as a functional ECO, sign-off and hand-off
==========================================================================

``make signoff`` ran on a clean checkout of commit b40bd6d with an empty build
folder (48 minutes). It rebuilt both levels from the RTL to GDS, the corrected
base of run closure-5 unchanged, applied the code ceiling ECO to the routed
top (``make final-code-limit``), signed off ``oac_lane`` and the ECO's
configuration ``banjo_oac-code_limit`` with ``--record``, and ran every own
check on the lane and the ECO's top. The record was committed (e153bb7), and
``make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release`` then ran on the same
build at that commit, which differs from b40bd6d in the sign-off record only.
The release run took 41 minutes. ``make handoff`` ran on the same build at
commit 5867088, which differs from e153bb7 in the text of the hand-off's
``README.txt`` and in documents, the ECO picture's script and its test, none of
which a build or sign-off step reads.

Verdicts
========

::

    closure:  SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    closure:  SIGNOFF PASS banjo_oac-code_limit: 31 passed; not applicable: rebuilt, faults, record
    closure:  signoff: every level and every check passed, top banjo_oac-code_limit
    release:  SIGNOFF PASS oac_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release:  SIGNOFF PASS banjo_oac-code_limit: 32 passed; not applicable: rebuilt, faults
    release:  signoff: every level and every check passed, top banjo_oac-code_limit

``signoff/pending`` is empty. ``rtl/`` is unchanged since release 1.1 (the
lock check passed at both levels).

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check (closure part, on the lane and the ECO's top)
     - Result
   * - Equivalence of the lane's final netlist with the RTL, and of the ECO's
       with the patched RTL (lanes as black boxes)
     - both EQUIVALENT
   * - Scan shift
     - pass: 4 chains and 6,422 flops in the lane, 20 chains and 29,695
       flops at the top (60 more, in chains 17 and 18)
   * - Four-state reset, latency
     - pass; 22 cycles from the pixel handshake to PHY valid, 32 with lane 3
       started 10 cycles late, limit 32
   * - Outline and channels
     - pass: aspect 1.958, channels 10.08, 6.72 and 22.68 um; the top's own
       utilization 34.6%, a figure
   * - Current density, ``VDDA`` drop
     - pass: worst 0.188 of the limit (top ``VSS``, Metal1); ``VDDA`` 6.78 mV †
   * - Flat timing and its refusal test
     - pass at both modes and corners (below); the test refused all five bad
       inputs
   * - Lane views against flat timing, and the test on the old views
     - pass: worst optimism 0.002 ns against the tolerance of 0.02 ns; the
       views on the flow's parasitics were refused (up to 0.259 ns optimistic)
   * - Summed IR drop and its test
     - pass: ``VDD`` 0.779 mV, ``VSS`` 1.250 mV against 36 mV
   * - Budget check across the levels
     - pass: 36 of 36 port groups; closest +0.070 ns (pixel inputs' earliest
       arrival, ``func`` fast, ``u_lane3/pix_b[11]``) and +0.071 ns (scan
       inputs, ``func`` slow, ``u_lane3/scan_in[3]``)
   * - Budget check's refusal test
     - pass: the ``pix_ready`` budget cut to 2.0 ns fails those lines alone

The ECO
=======

The stage took 326 s, and its final report and GDS about a minute more. Its
figures repeat exactly those of two earlier runs of the stage on a build of the
same base.

::

    eco_cones: cells: base 16145, patched 16791, layout 21459
    eco_cones: 3241 endpoints differ in structure, 3089 of them proved equal in the layout, 152 changed
    eco_function: plan: 1295 new cells, 60 of them registers, 152 endpoints moved, 0 registers to remove
    eco_function: sweep: 713 cells that drove nothing removed, 0 diodes left on no net
    eco_function: places: 830 of 1295 new cells drawn to the u_phy_path registers that they feed
    eco_function: spread: new cells 257.2 um from their first places on average, 1243.2 um at most
    eco_function: clock: 60 registers joined to leaf nets, 4 leaf buffers added
    eco_function: chain 17 (clk): 1281 flops before, 1290 after
    eco_function: chain 18 (clk): 1280 flops before, 1331 after
    eco_function: changes: cells added 1494, removed 713, resized 0, moved 0, rewired 274; nets rerouted 3696
    eco: before
    eco:   func_slow    setup  -0.386 ns  TNS   -3.152  ends   11    hold   0.140 ns  TNS    0.000  ends    0
    eco: round 1
    eco:   cells added 223, removed 0, resized 24, moved 3, rewired 292; nets rerouted 895
    eco:   func_slow    setup   0.416 ns  TNS    0.000  ends    0    hold   0.144 ns  TNS    0.000  ends    0
    eco:   limits       slew 0  capacitance 0  fanout 0

The repair's resized and moved cells are new cells: every start cell is held.
The sign-off counts the ECO against its goals:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Goal
     - release-1.2
   * - Cells added
     - at most 1,938
     - 1,698 (1,717 with the router's 19 antenna diodes)
   * - Cells removed
     - listed in the frozen exceptions
     - 713, each listed
   * - Cells moved
     - at most 0
     - 0
   * - Nets rerouted
     - at most 11,600
     - 4,946

The frozen checks found no change to the ports, pins, pin order, outline or
placement of the start cells beyond the 713 listed removals. The picture
shows where the ECO put its cells: the ceilings and the minimum in the rows
above the PHY, and the ``CODE_LIMIT`` write and read-back logic beside the
register block in the west of the strip.

.. image:: img/release-1.2-eco.png
   :width: 640
   :alt: Cells added (red) and removed (blue) by the ECO on the routed top

.. image:: img/release-1.2-eco-zoom.png
   :width: 640
   :alt: The strip below the lanes, with the ECO's cells

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ns)
     - release-1.1
     - closure-5 (base)
     - release-1.2
   * - Lane setup, func slow / hold, func fast
     - +0.712 / +0.059
     - +0.617 / +0.050
     - +0.617 / +0.050
   * - Top setup, func slow / typ / fast
     - +0.907 / +2.684 / +3.065
     - +0.422 / +2.727 / +3.160
     - +0.418 / +2.714 / +3.155
   * - Top hold, func slow / typ / fast
     - +0.213 / +0.111 / +0.043
     - +0.250 / +0.149 / +0.056
     - +0.144 / +0.089 / +0.063
   * - Top setup, shift slow / hold, shift fast
     - +25.746 / +0.043
     - +26.308 / +0.056
     - +26.260 / +0.063
   * - Flat setup, func slow / hold, func fast
     - +0.712 / +0.043
     - +0.176 / +0.062
     - +0.201 / +0.062
   * - Flat across the lane boundary, hold slow / fast
     - +0.553 / +0.137
     - +0.505 / +0.063
     - +0.509 / +0.065
   * - PHY pins, setup slow / hold fast †
     - +4.448 / +0.122
     - +4.294 / +0.137
     - +3.496 / +0.138
   * - Clock skew of the top (sign-off)
     - 0.182
     - 0.141
     - 0.206

The top's worst ``func`` setup path is now the ceiling path itself, from FIFO
0's head register through the new minimum to the PHY register, +0.418 ns
against the budget of 7.099 ns (Banjo-OAC specification, section Timing of the
ceiling path). The flat worst setup path is ``rst_n`` to lane 3's reset
synchronizer, bounded by its maximum delay, as in closure-5.

The PHY pins lost 0.8 ns of setup slack against closure-5. Each PHY register
bit feeds back to its own data input through a hold multiplexer, which the ECO
replaced by a new cell of the copied cone, and the placer spread some of these
far from the register: ``phy_data[31]`` now drives 0.169 pF, and its output
slews 1.06 ns at the slow corner. The slack stays +3.496 ns, and the slew is
within the limits that the sign-off's electrical check holds, but the ECO's
placement could keep such cells nearer their register.

Five worst paths of each level's sign-off (closure part):

::

    top  func setup, slow   +0.418  u_phy_path FIFO 0 head_word[31] -> phy_data[12] (through u_code_limit)
                            +0.432  rst_n -> u_lane3/rst_n (maximum delay)
                            +0.434  FIFO 0 recent_writes[1] -> FIFO 0 head_word[31]
                            +0.517  FIFO 0 head_word[31] -> phy_data[11]
                            +0.532  FIFO 0 head_word[31] -> phy_data[19]
    top  func hold, fast    +0.063  pix3_valid -> u_lane3/pix_valid
                            +0.065  u_rate_server write_word[1] -> u_rate_r A_DIN[1]
                            +0.071  u_rate_server memory_address[0] -> u_rate_r A_ADDR[0]
                            +0.075  write_word[1] -> u_rate_r A_DIN[33]
                            +0.081  pix3_r[10] -> u_lane3/pix_r[10]
    top  shift setup, slow  +26.260 u_lane3/scan_out[3] -> scan_out[15]
                            +26.478 scan_in[15] -> u_lane3/scan_in[3]
                            +26.479 u_lane1/scan_out[3] -> scan_out[7]
                            +26.553 u_lane2/scan_out[3] -> scan_out[11]
                            +26.627 scan_in[8] -> u_lane2/scan_in[0]
    top  shift hold, fast   as func
    lane func setup, slow   +0.617  u_interp setup_field[2] -> product_twist[17]
                            +0.619  u_newton_r estimate_current[9] -> products_bi[15]
                            +0.622  u_newton_g estimate_current[1] -> products_ai[16]
                            +0.623  u_newton_b reciprocal[2] -> scaled_product[27]
                            +0.631  u_newton_g estimate_current[6] -> products_bi[15]
    lane func hold, fast    +0.050  pix_valid -> u_input port_valid
                            +0.054  east_in_eff[42] -> u_interp east port_eff[42]
                            +0.059  east_in_eff[26] -> u_interp east port_eff[26]
                            +0.062  u_cfg state_write_data[59] -> u_state_r
                            +0.063  east_in_eff[16] -> u_interp east port_eff[16]
    lane shift setup, slow  +17.355 out_valid register -> out_valid
                            +17.418 u_update update_idle -> update_idle
                            +17.522 out_code[21] register -> out_code[21]
                            +17.549 out_code[23] register -> out_code[23]
                            +17.554 out_code[22] register -> out_code[22]
    lane shift hold, fast   as func

The flow-only bounds of the lanes' budgets, which the ECO reports apart and
does not repair, miss by -0.108 ns on four scan paths in the ECO's own timing
(mode ``bounds``, slow). They bound the top's part of a lane's scan budget with
0.1 ns kept for the reference register's skew, and the budget check across
the levels, which judges the budgets themselves, passes them with +0.071 ns.

Budget check
============

::

    func  slow pix_*        input  budget -0.100 to  3.600 ns, use  0.058 to  3.522 ns, margin  0.078 ns at u_lane0/pix_r[6], 156 pins: pass
    func  fast pix_*        input  budget -0.100 to  3.600 ns, use -0.030 to  3.442 ns, margin  0.070 ns at u_lane3/pix_b[11], 156 pins: pass
    func  slow scan_in* +1  input  budget -0.100 to  3.600 ns, use  0.353 to  3.529 ns, margin  0.071 ns at u_lane3/scan_in[3], 16 pins: pass
    func  slow lane_id* +8  input  budget  0.000 to  4.400 ns, use  0.589 to  4.277 ns, margin  0.123 ns at u_lane3/cfg_wdata[19], 796 pins (140 constant): pass
    pass, every port group within its budget in 6 tables

Against closure-5 the pixel inputs' latest margin fell from +0.085 to
+0.078 ns and their earliest rose from +0.067 to +0.070 ns. The scan inputs'
margin fell from +0.185 to +0.071 ns at ``u_lane3/scan_in[3]``. Its route from
``scan_in[15]`` is the same chain of 14 inverters before and after the ECO, but
their nets carry 10 to 35% more capacitance (0.050 to 0.067 pF at the port),
which puts 0.109 ns on the route at the slow corner. The chain runs through the
strip's rows beside the new logic, so the added capacitance is most likely
coupling to the ECO's new wires. The ECO's timing shows the same path as the
bound that it misses by 0.108 ns.

IR drop, power and area
=======================

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - release-1.1
     - closure-5 (base)
     - release-1.2
   * - Summed IR drop ``VDD`` / ``VSS`` (mV)
     - 0.712 / 1.322
     - 0.779 / 1.250
     - 0.779 / 1.250
   * - Top's own drop ``VDD`` / ``VSS`` (mV), at the PHY †
     - 1.64 / 1.09
     - 1.64 / 1.09
     - 1.64 / 1.09
   * - ``VDDA`` drop, block pin to PHY (mV) †
     - 6.78
     - 6.78
     - 6.78
   * - Power, lane / block (mW, estimate)
     - 58.9 / 281.6
     - 58.7 / 280.5
     - 58.7 / 281.4
   * - Top cells placed / cell area (um2)
     - 22,048 / 411,938
     - 21,451 / 404,052
     - 22,455 / 417,361
   * - Top wire length (m)
     - not kept
     - 2.151
     - 2.380
   * - Die area, lane / top (um2)
     - 2,294,859 / 11,389,500
     - unchanged
     - unchanged

The ECO added 3.3% of cell area and 10.7% of wire to the top. Its new cells
sit up to 1.2 mm from their first places, because the rows at the PHY
register were full, and their nets are long. The routing use map (20 um tiles)
shows where: Metal5 tiles over 75% went from 250 to 333 and over 90% from 0 to
21, all in the strip above the PHY, and Metal3 tiles over 90% from 11 to 16.

.. image:: img/release-1.2-use.png
   :width: 640
   :alt: Routing use of the ECO'd top, 20 um tiles

Hand-off
========

``make handoff`` wrote 31 files into ``build/handoff``, the top's from the
ECO's database (``build/code_limit``) and the lane's from ``build/oac_lane``,
and read back 21 views, all passing: 501 pins at the lane, 321 at the top and
146 at the PHY in every Liberty file, as in their LEF files; the top's netlist
links 22,463 cells (22,455 standard cells, the three rate tables, the four
lanes and the PHY), and
each SPEF annotates every net with a load (60,619 in the lane, 23,244 at the
top, where 141 drivers have no load); each SDC read with no warning and was
written back unchanged.

::

    handoff: 31 files in build/handoff, each listed in README.txt
    readback: parasitics:banjo_oac:slow: pass, banjo_oac_slow.spef annotates every net with a load (23244 nets, 141 drivers with no load), no warnings
    handoff-readback: pass, 21 views read back; the GDS and DEF files are copies and are not read

What was not checked
====================

- The PDK's extra DRC rules, at both levels, as the sign-off leaves them out
  at a release of over 10,000 cells.
- The stricter antenna deck that the sign-off's notes give for a top's GDS
  (antenna diodes that only a higher metal joins); the sign-off's antenna
  check passed.
- The PHY against its supplier's views; every figure marked † rests on the
  written view.
- Silicon.

.. image:: img/release-1.2.png
   :width: 640
   :alt: Routed top of run release-1.2, after the ECO
