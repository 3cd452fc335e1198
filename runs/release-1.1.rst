==================================================
release-1.1: clean rebuild, sign-off and hand-off
==================================================

``make signoff`` ran on a clean checkout of commit c75e638 with an empty
``build/`` (its closure part, closure-3). It rebuilt both levels from the RTL
to GDS through the ECO stage, ran the sign-off command on each level with
``--record`` and then every own check (45 minutes). The record was committed
(077ad63), and ``make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release`` then
ran on the same build at that commit, which differs from c75e638 in run
records and the sign-off record only. ``make handoff`` ran on the same build.

Against release-1.0 the lane's scan and pixel budgets are re-split, the lanes
have antenna diodes at their west and east inputs, and the top's scan and
``pix_ready`` bounds keep 0.1 ns for the skew between its reference register
and a lane's registers (run closure-2). The lane was synthesized again, since
its constraints changed.

Verdicts
========

::

    closure:  SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    closure:  SIGNOFF PASS banjo_oac: 30 passed; not applicable: frozen, rebuilt, faults, record
    closure:  signoff: every level and every check passed
    release:  SIGNOFF PASS oac_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release:  SIGNOFF PASS banjo_oac: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result (closure part)
   * - Equivalence of both final netlists with the RTL
     - pass
   * - Scan shift
     - pass: 4 chains and 6,422 flops in the lane, 20 chains and 29,635 flops at the top
   * - Four-state reset, latency
     - pass; 22 cycles from the pixel handshake to PHY valid, 32 with lane 3
       started 10 cycles late, limit 32
   * - Outline and channels
     - pass: aspect 1.958, channels 10.08, 6.72 and 22.68 um; the top's own
       utilization 34.3%, a figure
   * - Current density, ``VDDA`` drop
     - pass: worst 0.211 of the limit (lane ``VSS``); ``VDDA`` 6.78 mV †
   * - Flat timing and its refusal test
     - pass at both modes and corners (below)
   * - Summed IR drop and its test
     - pass: ``VDD`` 0.712 mV, ``VSS`` 1.322 mV against 36 mV
   * - Budget check across the levels
     - pass: 36 of 36 port groups, closest +0.024 ns (pixel inputs' latest
       arrival, ``func`` slow, ``u_lane1/pix_eol``)
   * - Budget check's refusal test
     - pass: the ``pix_ready`` budget cut to 2.0 ns fails those lines alone

Timing
======

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - Lane setup, func slow / hold, func fast
     - +0.371 / +0.065 ns
     - +0.712 / +0.059 ns
   * - Top setup, func slow / hold, func fast
     - +0.817 / +0.025 ns
     - +0.907 / +0.043 ns
   * - Top setup, shift slow / hold, shift fast
     - +26.484 / +0.025 ns
     - +25.746 / +0.043 ns
   * - Flat setup, func slow / hold, func fast
     - +0.371 / +0.025 ns
     - +0.712 / +0.043 ns
   * - Flat across the lane boundary, setup / hold
     - +0.981 / +0.034 ns
     - +1.130 / +0.137 ns
   * - PHY pins, setup slow / hold fast †
     - +4.482 / +0.088 ns
     - +4.448 / +0.122 ns
   * - Budget check, failing port groups
     - 3 of 36
     - 0 of 36
   * - Lane cells placed
     - 60,404
     - 60,162
   * - Top cells placed
     - 21,801
     - 22,048
   * - Top global route overflow, DRC (main rules), LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Workload power, lane / whole block
     - 59.2 / 283.0 mW
     - 58.9 / 281.6 mW †

Five worst paths of each level's sign-off (closure part):

::

    top  func setup, slow   +0.907  u_phy_path FIFO 2 recent_writes[1] -> FIFO 0 head_word[24]
                            +0.934  FIFO 0 count[2] -> ring_word[10][30]
                            +0.937  FIFO 0 count[2] -> ring_word[10][14]
                            +0.939  FIFO 0 count[2] -> ring_word[10][13]
                            +0.948  FIFO 2 recent_writes[1] -> FIFO 0 head_word[1]
    top  func hold, fast    +0.043  u_rate_server write_word[16] -> u_rate_g A_DIN[16]
                            +0.061  write_word[10] -> u_rate_g A_DIN[42]
                            +0.073  write_word[31] -> u_rate_r A_DIN[31]
                            +0.075  scan_in[16] -> u_regs temperature cell 44 value[3] (SCD)
                            +0.077  write_word[1] -> u_rate_r A_DIN[1]
    top  shift setup, slow  +25.746 u_phy_path capture_word[99] -> scan_out[18]
                            +26.744 scan_in[8] -> u_lane2/scan_in[0]
                            +27.003 scan_in[12] -> u_lane3/scan_in[0]
                            +27.032 scan_in[14] -> u_lane3/scan_in[2]
                            +27.097 scan_in[9] -> u_lane2/scan_in[1]
    top  shift hold, fast   as func
    lane func setup, slow   +0.712  u_update task_kind[0] -> multiply_b[13]
                            +0.742  u_accum state[2] -> u_update multiply_b[7]
                            +0.791  u_accum state[2] -> u_update multiply_b[10]
                            +0.805  u_update tag_two_color[1] -> decay_sum[29]
                            +0.805  u_update product[11] -> multiply_b[15]
    lane func hold, fast    +0.059  u_cfg arbiter write_data[0] -> u_rowbuf A_DIN[0]
                            +0.064  u_cfg state_write_data[62] -> u_state_r A_DIN[62]
                            +0.064  rate_req_credit -> u_update credit_return
                            +0.066  west_in_eff[56] -> u_interp west port_eff[56]
                            +0.066  u_cfg arbiter write_data[10] -> u_rowbuf A_DIN[10]
    lane shift setup, slow  +17.123 out_valid register -> out_valid
                            +17.319 u_update update_idle -> update_idle
                            +17.560 out_code[26] register -> out_code[26]
                            +17.577 out_code[19] register -> out_code[19]
                            +17.578 out_code[5] register -> out_code[5]
    lane shift hold, fast   as func, +0.060 ns at the first

The top's clock reaches its 3,844 registers 2.516 ns after the ``clk`` pin on
average at the slow corner, with a spread of 0.198 ns (ECO timing); the
sign-off gives a latency of 2.515 ns and a skew of 0.182 ns. Inside a lane the
clock reaches the registers 1.459 ns after its pin, with a skew of 0.152 ns.

The lane's setup slack rose by 0.34 ns over release-1.0 in a new synthesis of
the same RTL. The top's hold slack rose to +0.043 ns on the same rate server
write path.

Budget check
============

::

    func  slow pix_*        input  budget -0.100 to  3.600 ns, use  0.134 to  3.576 ns, margin  0.024 ns at u_lane1/pix_eol, 156 pins: pass
    func  fast pix_*        output budget  0.000 to  3.600 ns, use  0.046 to  3.348 ns, margin  0.046 ns at u_lane1/pix_ready, 4 pins: pass
    func  fast pix_*        input  budget -0.100 to  3.600 ns, use  0.031 to  3.426 ns, margin  0.131 ns at u_lane3/pix_r[9], 156 pins: pass
    func  slow scan_in* +1  input  budget -0.100 to  3.600 ns, use  0.297 to  3.103 ns, margin  0.397 ns at u_lane0/scan_in[1], 16 pins: pass
    func  slow scan_in* +1  output budget  0.000 to  3.600 ns, use  0.429 to  3.302 ns, margin  0.298 ns at u_lane3/scan_out[3], 16 pins: pass
    pass, every port group within its budget in 6 tables

In this layout lane 3's scan inputs take at most 3.103 ns (``scan_in[2]``),
a route of 1.278 ns against the 1.57 ns of release-1.0, and the earliest pixel
input arrives 0.031 ns after the lane's mean clock. Both would also have met
the budgets that release-1.0 missed (3.35 ns, and a minimum of 0). The
re-split budgets are kept for the reasons given in the Banjo-OAC
specification, section Port budgets of the lane, and the lane was signed off
against them.

Hand-off
========

``make handoff`` wrote 31 files into ``build/handoff``: for each level the
GDS, DEF, abstract LEF, Liberty at the slow, typical and fast corners, the
netlist, SPEF for each corner and a stand-alone SDC for each mode, and the
PHY's written LEF, three Liberty files, behavioral model and its package. It
read back 21 views, all passing: 501 pins at the lane, 321 at the top and 146
at the PHY in every Liberty file, with one warning each at the top and the PHY
(the 24 serial pins have no timing group, as intended); every loaded net
annotated (60,548 in the lane, 22,702 at the top, where 140 lane outputs have
no load); each SDC read with no warning and written back unchanged.

::

    handoff: 31 files in build/handoff, each listed in README.txt
    readback: parasitics:oac_lane:slow: pass, oac_lane_slow.spef annotates every net with a load (60548 nets, 0 drivers with no load), no warnings
    readback: parasitics:banjo_oac:slow: pass, banjo_oac_slow.spef annotates every net with a load (22702 nets, 140 drivers with no load), no warnings
    handoff-readback: pass, 21 views read back; the GDS and DEF files are copies and are not read

Against the README
==================

Every figure of the README's table is this run's. Not checked: the PDK's extra
DRC rules (left out at both levels, as the sign-off does at a release of over
10,000 cells), the PHY against its supplier's views, and silicon.

.. image:: img/release-1.1.png
   :width: 640
   :alt: Routed top of run release-1.1
