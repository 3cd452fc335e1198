============================================================================
top-route-5: north band, PHY register band and a taller passage over the PHY
============================================================================

Run top-route-4 left two things open at the top: the 160 pixel ports had no
buffer of the top's own, and global routing ended with 257 tracks of overflow
that had never been located. This run adds a band of rows along the north
edge for the pixel ports' buffers, holds the PHY register above the PHY's
pins, and gives the strip's routing passage above the PHY more height, all within the
specification's new die-area goal. The top was then taken through the new ECO
stage to GDS and through a whole sign-off run on the lane of lane-route-3,
which failed (see Results). Run closure-1 repeated the layout with SIGNOFF PASS.

Where the overflow lay
======================

The congestion report of top-route-4 put every overflowed edge in the
strip's passage above the PHY, between the keep-out's north edge (y = 283.4 um)
and the lanes' south edge (y = 408.2 um), at x = 2,100 to 2,600 um, over the
whole height of the passage. Of the 257 tracks, 239 were on horizontal layers,
Metal5 (199) and Metal3 (40).

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - Metal3
     - 542,630
     - 104,989
     - 19.35%
     - 40
   * - Metal5
     - 565,829
     - 128,426
     - 22.70%
     - 199

The fullest global-routing cell lay at (2,462, 403) um, at 129% of what
detailed routing can fill.

Most nets on those edges were repair buffers' nets. Among the named ones the
PHY register's outputs came first (615 entries), then the FIFOs' words (246). Left to the placer, the 121 bits of the PHY register spread over
x = 2,233 to 3,289 um, most of them east of the PHY, with FIFOs 1 to 3 at
x = 3,060 to 3,700 um. Their bits then ran back west to the PHY's pins
through the passage, which also carries every link between the strip's west half
(registers, rate server, two rate tables) and lanes 2 and 3.

.. image:: img/top-route-4-congestion.png
   :width: 600
   :alt: Overflowed gcell edges of top-route-4, red horizontal and blue vertical, all above the PHY

Attempts
========

Each attempt was taken to global routing on the same netlist and lane views.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Change
     - Overflow at global route
     - Finding
   * - PHY register held to a 45 um band over the PHY's pins, passage 124.9 um
     - 14
     - the register's bits no longer cross the passage
   * - and each lane's capture register and FIFO fenced on its side of the PHY
     - 334
     - a fence keeps out the FIFOs' unnamed read multiplexers, which then
       stood outside it, away from their registers
   * - and the same with the FIFOs' logic joined by connectivity
     - 340
     - the FIFO fences cost more than they saved
   * - PHY register placed bit by bit above its pin in six rows, passage 124.9 um
     - 232
     - the enable multiplexers, placed freely, pulled the bits' outputs back
       across the passage
   * - and cells kept out of the passage by a placement blockage
     - 152
     - the demand of the links crossing the passage alone exceeds its capacity
   * - band over the pins, 13.44 um channels, passage 140.0 um
     - 1
     - close
   * - band over the pins, 10.08 um channels, passage 143.8 um
     - 0
     - kept

The passage's height is what limits the top. The north band's height was
therefore taken from the north margin and from narrower channels, and the
strip gained 18.9 um (see the Banjo-OAC specification, section
Outline). The die is 4,722.72 x 2,411.64 um, 11,389,500 um2 against the goal
of 11,400,000 um2.

.. image:: img/top-route-5-congestion.png
   :width: 600
   :alt: Overflowed gcell edges of top-route-5 at the fifth rerouting pass, four edges; none at the end

The picture shows the fifth of the router's rerouting passes, with four
edges left; the final global route and every incremental one after the
repairs have none.

Two more faults came up on the way and were fixed at their cause. With the
band's rows in place, the tie cells of lane 3's east edge inputs were
legalized into the band, 660 um from their pins, and a 390 um Metal3 run broke
the antenna rule (ratio 432 against 200). The band is now a region that holds
the pixel ports' buffers and their antenna diodes alone. With budgets of the
lane's input pins written into the top's constraints as maximum delays, the
tree stage ended at -2.7 ns and global routing overflowed by 219 tracks, so
those constraints were taken out again (see What went unchecked).

North band
==========

Each of the 160 pixel ports has a sg13g2_buf_4 of the top's own, placed by
``flow/banjo_oac/port_buffers.tcl`` right under its pin in one of four rows,
and fixed. Both wires run straight north to south. The sign-off's
``port_buffers`` item now finds no port that meets logic without a buffer.

Results
=======

The ECO stage found the routed top 0.351 ns short at the slow corner in mode
func, on three links to lane 3 (``cfg_wdata`` and ``frame_commit``) driven
through chains of weak rebuffers, and two capacitance misses. One round of
repair added 40 cells, resized 33 and rerouted 951 nets:

::

    before
      func_slow    setup  -0.351 ns  TNS   -0.563  ends    3    hold   0.241 ns
      func_fast    setup   2.685 ns  TNS    0.000  ends    0    hold   0.075 ns
      limits       slew 0  capacitance 2  fanout 2
    after
      func_slow    setup   0.566 ns  TNS    0.000  ends    0    hold   0.241 ns
      func_fast    setup   2.682 ns  TNS    0.000  ends    0    hold   0.075 ns
      limits       slew 0  capacitance 0  fanout 0

The whole sign-off run (``signoff run signoff/banjo_oac.toml``, 34 minutes
beside other runs) ended as follows:

::

    SIGNOFF FAIL banjo_oac (not signed off): 27 passed; failed: placement, electrical, levels, record
    ERROR placement  error legal: check_placement gave no verdict
      RESULT 1 vector::_M_range_check: __n (which is 632) >= this->size() (which is 113)
    FAIL  electrical fail pending/*: nothing fails under the pending row banjo_oac:electrical: remove the row
    FAIL  record     fail core_area_um2: 1.1304e+07, recorded as 1.8274e+06

The electrical and level checks failed only because their pending rows were
still listed when the run started: the pixel ports' item ``port_buffers`` now
passes, and the lane's run is PASS. The record check compares with the last
recorded run, which ``make signoff`` records again. The placement check is
OpenROAD's ``check_placement``, which stopped with an index out of range on the
region that held the north band's cells, in rows 631 to 634 against the
strip's 113. The region is now removed once the band's cells are placed
(``flow/banjo_oac/route_diodes.tcl``); with it gone, the check passes on the
same layout (``--only placement,electrical,antenna,slack``, all four pass).
Run closure-1 rebuilt both levels from a clean checkout with that change.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5

   * - Setup slack, func, slow / typical / fast
     - +0.402 / +2.707 / +3.233 ns
     - +0.565 / +2.118 / +2.756 ns
   * - Hold slack, func, slow / typical / fast
     - +0.226 / +0.144 / +0.065 ns
     - +0.241 / +0.137 / +0.075 ns
   * - Setup slack, shift, slow; hold, shift, fast
     - +25.653 / +0.065 ns
     - +25.270 / +0.075 ns
   * - Clock latency, skew, port skew
     - 2.695 ns, 0.144 ns, 0.040 ns
     - 2.796 ns, 0.139 ns, 0.044 ns
   * - Cells at synthesis, placed
     - 16,137, 21,296
     - 16,137, 22,021
   * - Die, area
     - 4,759.68 x 2,380.14 um, 11,328,572 um2
     - 4,722.72 x 2,411.64 um, 11,389,500 um2
   * - Global route overflow
     - 257
     - 0
   * - Wire length, vias, router violations, DRC markers, LVS
     - 2,277,889 um, 185,732, 0, 0, clean
     - 2,235,774 um, 188,351, 0, 0, clean
   * - Pixel ports without a buffer of the top's own
     - 160
     - 0
   * - Workload power, static IR drop (VDDA)
     - 282.0 mW, 0.565% †
     - 283.0 mW, 0.565% †
   * - Flat timing, func: setup slow, hold fast
     - +0.371, +0.048 ns
     - +0.371, +0.069 ns
   * - PHY pins: setup slow, hold fast †
     - +3.729, +0.103 ns
     - +4.482, +0.098 ns

Worst paths
===========

From the ECO stage's timing of the final layout (``build/banjo_oac/eco/timing.txt``),
extracted with the PDK's rules and the sign-off's capacitance scaling.
Slack, then clock skew (capture less launch), cell and wire delay, and the
slowest cell, in ns. The worst setup paths are the links from the register
block in the west to lane 3, through chains of small rebuffers; the worst
hold paths end at the rate tables' write data and the PHY's pins.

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

On this layout and lane-route-3, flat timing passes in both modes at both
corners (func: setup +0.371 ns slow, hold +0.069 ns fast; across the lane
boundary +0.521 / +0.071 ns; PHY pins +4.482 / +0.098 ns †), the outline check
passes (channels 10.08 um, 6.72 um to the west and east edges, 22.68 um to the
north edge; the top's own utilization 34.4%, a figure), and the IR drop summed
over both levels is 0.784 mV on VDD and 1.245 mV on VSS against 36 mV, with
6.78 mV on VDDA against 24 mV †.

The budget check across the levels fails on 15 of its 36 lines: the top
delivers ``update_en``, ``frame_commit`` and ``cfg_wdata`` to lane 3 up to
0.99 ns after the lane's 4.4 ns input budget at the slow corner, through
chains of small rebuffers from the register block in the west; the scan
routes from the west edge to lanes 2 and 3 take up to 1.70 ns more than their
1.5 ns; and ``pix_ready``, timed from the lane's output register, exceeds its
3.6 ns output budget by up to 1.03 ns. Flat timing meets the period on every
one of these paths. Writing the budgets into the top's constraints as maximum
delays (tried in this run) left the tree stage 2.7 ns short, so the split
between the levels is left open, with the figures above.

What went unchecked
===================

The PDK's extra DRC rules were left out, as at a release.
