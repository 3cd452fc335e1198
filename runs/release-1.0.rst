==================================================
release-1.0: clean rebuild, sign-off and hand-off
==================================================

``make signoff`` ran on a clean checkout of commit 72119db with an empty
``build/``. It rebuilt both levels from the RTL to GDS through the ECO stage,
ran the sign-off command on each level with ``--record``, and then every own
check (71 minutes). The record was committed (d14abf5), and ``make signoff
SIGNOFF_RECORD= SIGNOFF_FLAGS=--release`` then ran on the same build at that
commit, which differs from 72119db in documents, the record and the budget
check's refusal test only. ``make handoff`` ran on the same build.

Verdicts
========

::

    closure:  SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    closure:  SIGNOFF PASS banjo_oac: 30 passed; not applicable: frozen, rebuilt, faults, record
    release:  SIGNOFF PASS oac_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release:  SIGNOFF PASS banjo_oac: 31 passed; not applicable: frozen, rebuilt, faults

The lane came out of the flow exactly as in run lane-route-3 (setup
+0.370992 ns, hold +0.06484 ns, 60,404 cells). The top came out as in run
top-route-8: the same ECO, cell for cell (41 cells added, 25 resized in round
1; round 2 kept, every violation repaired).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of both final netlists with the RTL
     - pass
   * - Scan shift
     - pass: 4 chains and 6,422 flops in the lane, 20 chains and 29,635 flops at the top
   * - Four-state reset, latency
     - pass; 22 cycles from the pixel handshake to PHY valid, limit 32
   * - Outline and channels
     - pass: aspect 1.958, channels 10.08, 6.72 and 22.68 um
   * - Current density, ``VDDA`` drop
     - pass: worst 0.147 of the limit (top ``VDD``); ``VDDA`` 6.78 mV †
   * - Flat timing and its refusal test
     - pass at both modes and corners (below)
   * - Summed IR drop and its test
     - pass: ``VDD`` 0.784 mV, ``VSS`` 1.245 mV against 36 mV
   * - Budget check across the levels
     - FAIL: 3 of 36 port groups (below)
   * - Budget check's refusal test
     - FAIL in the closure run, because it tightened the pixel inputs, which
       now miss; it tightens ``pix_ready`` since d14abf5 and passes in the release part

Timing
======

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
     - release-1.0
   * - Lane setup, func slow / hold, func fast
     - +0.371 / +0.065 ns
     - +0.371 / +0.065 ns
   * - Top setup, func slow / hold, func fast
     - +0.565 / +0.075 ns
     - +0.817 / +0.025 ns
   * - Top setup, shift slow / hold, shift fast
     - +25.270 / +0.075 ns
     - +26.484 / +0.025 ns
   * - Flat setup, func slow / hold, func fast
     - +0.371 / +0.069 ns
     - +0.371 / +0.025 ns
   * - Flat across the lane boundary, setup / hold
     - +0.521 / +0.071 ns
     - +0.981 / +0.034 ns
   * - PHY pins, setup slow / hold fast †
     - +4.482 / +0.098 ns
     - +4.482 / +0.088 ns
   * - Budget check, failing port groups
     - 15 of 36
     - 3 of 36
   * - Top cells placed
     - 22,021
     - 21,801
   * - Top global route overflow, DRC (main rules), LVS
     - 0, 0, clean
     - 0, 0, clean

Five worst paths of the top's sign-off (closure part of this run):

::

    func setup, slow   +0.817  u_phy_path FIFO 0 count[1] -> head_word[13]
                       +0.822  count[1] -> head_word[6]
                       +0.862  count[1] -> head_word[14]
                       +0.905  count[1] -> head_word[20]
                       +0.966  u_rate_b A_DOUT[41] -> read_data[41]
    func hold, fast    +0.025  u_rate_server write_word[20] -> u_rate_g A_DIN[20]
                       +0.081  write_word[14] -> u_rate_r A_DIN[46]
                       +0.082  write_word[16] -> u_rate_g A_DIN[16]
                       +0.087  pix1_eol -> u_lane1/pix_eol
                       +0.088  phy_data[7] -> u_phy data[7] †
    shift setup, slow  +26.484 scan_in[15] -> u_lane3/scan_in[3]
                       +26.672 u_lane3/scan_out[3] -> scan_out[15]
                       +26.773 scan_in[11] -> u_lane2/scan_in[3]
                       +26.804 u_lane2/scan_out[3] -> scan_out[11]
                       +26.841 capture_word[122] -> scan_out[18]
    shift hold, fast   as func

The top's clock reaches its 3,844 registers 2.771 ns after the ``clk`` pin on
average at the slow corner, with a spread of 0.177 ns; the sign-off gives a
skew of 0.150 ns.

The top's setup slack rose by 0.25 ns over closure-1 because the links into
the lanes no longer run through weak repeaters. Its hold slack fell to
+0.025 ns on the rate server's write data to a rate table, 0.05 ns of hold
uncertainty included.

Budget check
============

::

    func  slow scan_in* input  budget 0.000 to  3.350 ns, use 0.304 to  3.395 ns, margin -0.045 ns at u_lane3/scan_in[2]: FAIL
    func  fast pix_*    input  budget 0.000 to  3.600 ns, use -0.001 to 3.442 ns, margin -0.001 ns at u_lane1/pix_r[9]: FAIL
    shift fast pix_*    input  budget 0.000 to 10.400 ns, use -0.001 to 10.142 ns, margin -0.001 ns at u_lane1/pix_r[9]: FAIL

Three attempts were made on the top's share (runs closure-1, top-route-6 and
top-route-8); the causes are in the record of top-route-8. These misses stay
listed.

Hand-off
========

``make handoff`` wrote 31 files into ``build/handoff``: for each level the
GDS, DEF, abstract LEF, Liberty at the slow, typical and fast corners, the
netlist, SPEF for each corner and a stand-alone SDC for each mode, and the
PHY's written LEF, three Liberty files, behavioral model and its package. It
read back 21 views, all passing: 501 pins at the lane, 321 at the top and 146
at the PHY in every Liberty file; every loaded net annotated (60,886 in the
lane, 22,440 at the top); each SDC read with no warning and written back
unchanged.

Against the README
==================

Every figure of the README's table is this run's. Not checked: the PDK's extra
DRC rules (left out at both levels, as the sign-off does at a release of over
10,000 cells), the PHY against its supplier's views, and silicon.
