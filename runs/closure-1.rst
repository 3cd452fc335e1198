=================================================
closure-1: make signoff from a clean checkout
=================================================

``make signoff`` ran on a clean checkout of commit 2d135ae, with an empty
``build/``. It rebuilt both levels from the RTL to GDS through the ECO stage,
ran the sign-off command on the lane and then on the top, and then every own
check.

::

    SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS banjo_oac: 30 passed; not applicable: frozen, rebuilt, faults, record

ECO stage
=========

::

    oac_lane: nothing to fix (worst setup +0.371 ns, worst hold +0.064 ns, no limit broken), the routed layout stands
    banjo_oac: every violation repaired, round 1 of 1 kept
      before  func_slow setup -0.351 ns, 3 ends; capacitance 2, fanout 2
      after   func_slow setup +0.566 ns; no limit broken
      changes to the routed layout: cells added 40, resized 33; nets rerouted 951

Both levels came out of the flow exactly as in runs lane-route-2 and
top-route-5: the lane's setup slack +0.370992 ns and hold +0.06484 ns with
60,404 cells, and the top's ECO repair the same, cell for cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-2 / top-route-4
     - closure-1
   * - Lane verdict
     - OPEN (mutants 25 of 30)
     - PASS (27 of 30)
   * - Top verdict
     - OPEN (pixel port buffers, levels)
     - PASS
   * - Lane setup, func slow / hold, func fast
     - +0.371 / +0.065 ns
     - +0.371 / +0.065 ns
   * - Top setup, func slow / hold, func fast
     - +0.402 / +0.065 ns
     - +0.565 / +0.075 ns
   * - Top setup, shift slow / hold, shift fast
     - +25.653 / +0.065 ns
     - +25.270 / +0.075 ns
   * - Top global route overflow
     - 257
     - 0
   * - Top die area
     - 11,328,572 um2
     - 11,389,500 um2 (goal 11,400,000)
   * - Top cells placed
     - 21,296
     - 22,021
   * - Top DRC (main rules), LVS
     - 0, clean
     - 0, clean
   * - Top IR drop (VDDA), workload power
     - 0.565%, 282.0 mW †
     - 0.565%, 283.0 mW †

The sign-off's figures were written to ``runs/signoff.csv`` by the run's
``--record``.

Worst paths, lane
=================

From ``build/oac_lane/eco/timing.txt``; slack, clock skew (capture less
launch), cell and wire delay and the slowest cell, in ns.

::

    Mode func, five worst setup paths at slow
       +0.371  skew -0.170  cells  6.335  wires  0.022  largest  0.513 _047636_ (sg13g2_inv_1)
               u_update.tag_two_color[1]$_DFF_P_/Q -> u_update.decay_sum[29]$_DFF_P_/D
       +0.391  skew -0.150  cells  6.302  wires  0.022  largest  0.513 _047636_ (sg13g2_inv_1)
               u_update.tag_two_color[1]$_DFF_P_/Q -> u_update.decay_sum[30]$_DFF_P_/D
       +0.426  skew -0.169  cells  6.267  wires  0.022  largest  0.513 _047636_ (sg13g2_inv_1)
               u_update.tag_two_color[1]$_DFF_P_/Q -> u_update.decay_sum[28]$_DFF_P_/D
       +0.429  skew -0.184  cells  6.171  wires  0.026  largest  0.444 u_interp.setup_field[2]$_DFFE_PP0P_ (sg13g2_sdfrbpq_2)
               u_interp.setup_field[2]$_DFFE_PP0P_/Q -> u_interp.product_twist[17]$_DFF_P_/D
       +0.448  skew -0.121  cells  6.205  wires  0.028  largest  0.471 u_newton_b.estimate_current[9]$_DFF_P_ (sg13g2_sdfrbpq_1)
               u_newton_b.estimate_current[9]$_DFF_P_/Q -> u_newton_b.g_step[0].products_bi[15]$_DFF_P_/D
    Mode func, five worst hold paths at fast
       +0.064  skew      -  cells  0.055  wires  0.014  largest  0.055 input7300 (sg13g2_buf_1)
               west_in_row[0] -> u_interp.u_west.port_row[0]$_DFF_PP0_/D
       +0.069  skew +0.051  cells  0.504  wires  0.005  largest  0.239 hold14475 (sg13g2_dlygate4sd3_1)
               u_cfg.u_arbiter.write_data[4]$_DFFE_PP_/Q -> u_rowbuf.u_macro/A_DIN[4]
       +0.069  skew +0.049  cells  0.502  wires  0.005  largest  0.238 hold14476 (sg13g2_dlygate4sd3_1)
               u_cfg.u_arbiter.write_data[0]$_DFFE_PP_/Q -> u_rowbuf.u_macro/A_DIN[0]
       +0.069  skew +0.058  cells  0.529  wires  0.002  largest  0.239 hold14793 (sg13g2_dlygate4sd3_1)
               u_cfg.state_write_data[53]$_DFFE_PP_/Q -> u_state_r.u_macro/A_DIN[53]
       +0.069  skew      -  cells  0.055  wires  0.017  largest  0.055 input7305 (sg13g2_buf_1)
               west_in_valid -> u_interp.u_west.port_valid$_DFF_PP0_/D

    Mode shift, five worst setup paths at slow
      +16.937  skew      -  cells  1.919  wires  0.027  largest  0.460 out_valid$_DFF_PP0_ (sg13g2_sdfrbpq_1)
               out_valid$_DFF_PP0_/Q -> out_valid
      +17.277  skew      -  cells  1.576  wires  0.032  largest  0.751 _046673_ (sg13g2_inv_1)
               u_update.update_idle$_DFF_PP1_/Q -> update_idle
      +17.446  skew      -  cells  1.370  wires  0.043  largest  0.979 out_code[26]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
               out_code[26]$_DFFE_PP0P_/Q -> out_code[26]
      +17.524  skew      -  cells  1.355  wires  0.045  largest  0.982 out_code[2]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
               out_code[2]$_DFFE_PP0P_/Q -> out_code[2]
      +17.541  skew      -  cells  1.306  wires  0.034  largest  0.936 out_code[27]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
               out_code[27]$_DFFE_PP0P_/Q -> out_code[27]
    Mode shift, five worst hold paths at fast
       +0.064  skew      -  cells  0.055  wires  0.014  largest  0.055 input7300 (sg13g2_buf_1)
               west_in_row[0] -> u_interp.u_west.port_row[0]$_DFF_PP0_/D
       +0.069  skew +0.051  cells  0.504  wires  0.005  largest  0.239 hold14475 (sg13g2_dlygate4sd3_1)
               u_cfg.u_arbiter.write_data[4]$_DFFE_PP_/Q -> u_rowbuf.u_macro/A_DIN[4]
       +0.069  skew +0.049  cells  0.502  wires  0.005  largest  0.238 hold14476 (sg13g2_dlygate4sd3_1)
               u_cfg.u_arbiter.write_data[0]$_DFFE_PP_/Q -> u_rowbuf.u_macro/A_DIN[0]
       +0.069  skew      -  cells  0.055  wires  0.017  largest  0.055 input7305 (sg13g2_buf_1)
               west_in_valid -> u_interp.u_west.port_valid$_DFF_PP0_/D
       +0.070  skew +0.058  cells  0.529  wires  0.002  largest  0.239 hold14793 (sg13g2_dlygate4sd3_1)
               u_cfg.state_write_data[53]$_DFFE_PP_/Q -> u_state_r.u_macro/A_DIN[53]

    Clock latency at registers (ns): min, mean, max and spread
      func_slow    clk      6426 registers  min  1.461  mean  1.545  max  1.622  spread  0.161
      func_fast    clk      6426 registers  min  0.619  mean  0.656  max  0.700  spread  0.080
      shift_slow   clk      6426 registers  min  1.461  mean  1.545  max  1.622  spread  0.161
      shift_fast   clk      6426 registers  min  0.619  mean  0.656  max  0.700  spread  0.080

Worst paths, top
================

From ``build/banjo_oac/eco/timing.txt``.

::

    Mode func, five worst setup paths at slow
       +0.566  skew -1.842  cells  4.795  wires  0.306  largest  1.000 rebuffer6056 (sg13g2_inv_2)
               u_regs.u_cfg_master.cfg_wdata[19]$_DFFE_PP0P_/Q -> u_lane3/cfg_wdata[19]
       +0.652  skew -1.780  cells  4.703  wires  0.385  largest  1.227 rebuffer5483 (sg13g2_inv_1)
               u_regs.frame_commit$_DFF_PP0_/Q -> u_lane3/frame_commit
       +0.746  skew      -  cells  2.067  wires  1.017  largest  1.292 rebuffer4482 (sg13g2_inv_2)
               scan_in[9] -> u_lane2/scan_in[1]
       +0.799  skew -1.768  cells  4.719  wires  0.460  largest  1.166 rebuffer5506 (sg13g2_inv_1)
               u_regs.update_en$_DFFE_PP0P_/Q -> u_lane3/update_en
       +0.835  skew      -  cells  4.355  wires  0.070  largest  3.039 u_lane1 (oac_lane)
               u_lane1/pix_ready -> pix1_ready
    Mode func, five worst hold paths at fast
       +0.075  skew +0.068  cells  0.493  wires  0.010  largest  0.162 u_rate_server.write_word[15]$_DFFE_PP_ (sg13g2_sdfrbpq_1)
               u_rate_server.write_word[15]$_DFFE_PP_/Q -> u_rate_r.u_macro/A_DIN[47]
       +0.077  skew +0.068  cells  0.477  wires  0.013  largest  0.161 u_rate_server.write_word[15]$_DFFE_PP_ (sg13g2_sdfrbpq_1)
               u_rate_server.write_word[15]$_DFFE_PP_/Q -> u_rate_g.u_macro/A_DIN[15]
       +0.096  skew +0.170  cells  0.138  wires  0.001  largest  0.138 u_phy_path.g_fifo[3].u_fifo.head_word[4]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
               u_phy_path.g_fifo[3].u_fifo.head_word[4]$_DFFE_PP0P_/Q -> u_phy_path.g_fifo[3].u_fifo.ring_word[2][26]$_DFFE_PP_/SCD
       +0.098  skew -0.105  cells  0.216  wires  0.003  largest  0.153 u_phy_path.phy_data[15]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
               u_phy_path.phy_data[15]$_DFFE_PP0P_/Q -> u_phy/data[15]
       +0.099  skew -0.112  cells  0.210  wires  0.002  largest  0.150 u_phy_path.phy_data[33]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
               u_phy_path.phy_data[33]$_DFFE_PP0P_/Q -> u_phy/data[33]

    Mode shift, five worst setup paths at slow
      +25.271  skew      -  cells  2.067  wires  1.017  largest  1.292 rebuffer4482 (sg13g2_inv_2)
               scan_in[9] -> u_lane2/scan_in[1]
      +25.442  skew      -  cells  5.212  wires  0.619  largest  2.421 u_lane3 (oac_lane)
               u_lane3/scan_out[0] -> scan_out[12]
      +25.480  skew      -  cells  5.044  wires  0.772  largest  3.217 u_lane2 (oac_lane)
               u_lane2/scan_out[1] -> scan_out[9]
      +25.548  skew      -  cells  5.433  wires  0.293  largest  2.781 u_lane3 (oac_lane)
               u_lane3/scan_out[2] -> scan_out[14]
      +25.608  skew      -  cells  1.056  wires  1.142  largest  0.424 port_buffer_scan_in_15_ (sg13g2_buf_4)
               scan_in[15] -> u_lane3/scan_in[3]
    Mode shift, five worst hold paths at fast
       +0.075  skew +0.068  cells  0.493  wires  0.010  largest  0.162 u_rate_server.write_word[15]$_DFFE_PP_ (sg13g2_sdfrbpq_1)
               u_rate_server.write_word[15]$_DFFE_PP_/Q -> u_rate_r.u_macro/A_DIN[47]
       +0.077  skew +0.068  cells  0.477  wires  0.013  largest  0.161 u_rate_server.write_word[15]$_DFFE_PP_ (sg13g2_sdfrbpq_1)
               u_rate_server.write_word[15]$_DFFE_PP_/Q -> u_rate_g.u_macro/A_DIN[15]
       +0.096  skew +0.170  cells  0.138  wires  0.001  largest  0.138 u_phy_path.g_fifo[3].u_fifo.head_word[4]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
               u_phy_path.g_fifo[3].u_fifo.head_word[4]$_DFFE_PP0P_/Q -> u_phy_path.g_fifo[3].u_fifo.ring_word[2][26]$_DFFE_PP_/SCD
       +0.098  skew -0.105  cells  0.216  wires  0.003  largest  0.153 u_phy_path.phy_data[15]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
               u_phy_path.phy_data[15]$_DFFE_PP0P_/Q -> u_phy/data[15]
       +0.099  skew -0.112  cells  0.210  wires  0.002  largest  0.150 u_phy_path.phy_data[33]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
               u_phy_path.phy_data[33]$_DFFE_PP0P_/Q -> u_phy/data[33]

    Clock latency at registers (ns): min, mean, max and spread
      func_slow    clk      3844 registers  min  2.712  mean  2.797  max  2.869  spread  0.157
      func_slow    hclk      106 registers  min  0.420  mean  0.425  max  0.432  spread  0.011
      func_fast    clk      3844 registers  min  1.218  mean  1.280  max  1.335  spread  0.116
      func_fast    hclk      106 registers  min  0.173  mean  0.177  max  0.180  spread  0.006
      shift_slow   clk      3844 registers  min  2.712  mean  2.797  max  2.869  spread  0.157
      shift_slow   hclk      106 registers  min  0.420  mean  0.425  max  0.432  spread  0.011
      shift_fast   clk      3844 registers  min  1.218  mean  1.280  max  1.335  spread  0.116
      shift_fast   hclk      106 registers  min  0.173  mean  0.177  max  0.180  spread  0.006

Own checks
==========

The run took 65 minutes and ended with ``signoff: not signed off``, because
one own check failed:

::

    equivalence of oac_lane: exit 0 after 54 s
    equivalence of banjo_oac: exit 0 after 2 s
    SCAN PASS: 4 chains, 6422 flops            (lane)
    SCAN PASS: 20 chains, 29635 flops          (top)
    reset-xcheck lane: pass; reset-xcheck top: pass
    latency aligned: pass; latency skewed: pass
    check_outline: all checks pass             (both levels)
    check_supply: pass VDDA drop 6.78 mV (0.565% of 1.2 V), every rail within its current limit
    flat-timing: pass; flat-timing-test: pass
    check_budgets: FAIL 15 port groups take more than their budget
    check-budgets-test: pass; ir_sum: pass; ir-sum-test: pass

The budget check across the levels fails as in run top-route-5: the top's
links from the register block to lane 3's ``update_en``, ``frame_commit`` and
``cfg_wdata`` take up to 0.99 ns more than the lane's 4.4 ns input budget at
the slow corner, the scan routes to lanes 2 and 3 up to 1.70 ns more than
their 1.5 ns, and ``pix_ready``, timed from the lane's output register, up to
1.03 ns more than its 3.6 ns. Flat timing meets the period on all of them
(func setup +0.371 ns slow, hold +0.069 ns fast; across the lane boundary
+0.521 / +0.071 ns; PHY pins +4.482 / +0.098 ns †).

What went unchecked
===================

The PDK's extra DRC rules were left out at both levels, as at a release.
``signoff run --release`` and ``make handoff`` were not run on this build.
