=====================================================================
release-1.3.1: the top with its PHY keep-out closed, clean checkout
=====================================================================

``make signoff`` on a clean checkout of commit 11aa52c, with an empty build
folder, built the lane and the top from the RTL to GDS, signed off both levels
and ran every own check, the floorplan check of the routed top and its test
among them. It took 38 minutes, and the release run 35. The final DEF
files are the same, byte for byte, as those of run keepout-1 for the top and
of run release-1.3 for the lane. The sign-off record of the run was committed
as f7f9786, whose message names the run release-1.4, and ``make signoff
SIGNOFF_RECORD= SIGNOFF_FLAGS=--release`` then ran on the same build. The
release keeps the number 1.3 because its RTL and ``ID`` (0x0AC0_0103) are
those of release 1.3. The two commits differ in the record only. ``make
handoff`` on the same build then wrote 31 files and read back 21 views, all of
which passed.

Verdicts
========

Record run (11aa52c)::

    SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS banjo_oac: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every level and every check passed

Release run (f7f9786)::

    PASS  record       17 of 17 items passed (each level)
    SIGNOFF PASS oac_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS banjo_oac: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: every level and every check passed

The own checks of both runs, each passed: the floorplan and keep-out check of
the routed top and its refusal test, equivalence of both final netlists with
their RTL (the top's patched), the reset-crossing check and its refusal test,
scan shift through every chain, the four-state reset check, latency, outline
and channels, current density and the ``VDDA`` drop, flat timing and its test,
the lane views and their test, the port budgets with ``rst_n``'s share and
their test, the summed IR drop and its test, and the spare report and its
test. From the record run::

    check_floorplan: 22946 routed signal nets
    check_floorplan: pass PHY keep-out from the die edge up to 283.38 um holds nothing but the PHY's own nets and straps
    check-floorplan-final-test: pass, the wire under the PHY was refused
    check_budgets: func  slow pix_*        input  budget -0.100 to  3.600 ns, use  0.094 to  3.497 ns, margin  0.103 ns at u_lane1/pix_r[10], 156 pins: pass
    check_budgets: func  slow rst_n        input  budget   -inf to  5.000 ns, use  1.249 to  2.732 ns, margin  2.268 ns at u_lane3/rst_n, 4 pins: pass
    spare_report: banjo_oac: room u_phy_path\.phy_(data|valid): 47926 um2 of free sites within 100 um of 121 cells, at least 17086: pass

Figures against release 1.3
===========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.3
     - release-1.3.1
   * - Signal nets other than the PHY's in its keep-out
     - 31
     - 0
   * - Lane setup / hold, sign-off (ns)
     - +0.186 / +0.064
     - +0.186 / +0.064
   * - Top setup / hold, sign-off (ns)
     - +0.089 / +0.065
     - +0.012 / +0.093
   * - Top ``shift`` setup, slow (ns)
     - +1.645
     - +0.342
   * - Flat setup slow / hold fast (ns)
     - +0.084 / +0.064
     - +0.013 / +0.064
   * - Flat across the lane boundary, setup / hold (ns)
     - +1.692 / +0.152
     - +1.495 / +0.157
   * - PHY pins setup slow / hold fast (ns) †
     - +4.197 / +0.065
     - +4.149 / +0.113
   * - Closest port group (ns)
     - +0.095 (pixel inputs, slow)
     - +0.103 (pixel inputs, slow)
   * - ``rst_n`` at lane 3's pin, slow (ns)
     - 1.508 of 5.0
     - 2.732 of 5.0
   * - Summed IR drop VDD / VSS (%), ``VDDA`` (mV) †
     - 0.069 / 0.104, 6.78
     - 0.069 / 0.104, 6.78
   * - Top cells placed with 399 spares, cell area (um^2)
     - 22,809, 423,105
     - 23,343, 429,037
   * - Power, block (mW) †
     - 287.9
     - 288.3
   * - Global route overflow, top (tracks)
     - 236, cleared by detailed routing
     - 543, cleared by detailed routing
   * - Hand-off: files, views read back, top netlist cells
     - 31, 21, 22,817
     - 31, 21, 23,351
   * - Free sites within 100 um of the PHY register / register block (um^2)
     - 51,745 / 203,385
     - 47,926 / 192,408

Figures marked † rest on the PHY's written view. The lane's figures are those
of release 1.3, whose layout it is.

Worst paths
===========

From the ECO stage's timing of the final top, which the sign-off's worst
slacks match to within 5 ps::

    top  func setup, slow   +0.013  FIFO 0 head_word[30] -> FIFO 0 head_word[4]
                            +0.048  FIFO 0 head_word[31] -> u_code_limit.lowered_word[0]
                            +0.089  FIFO 0 head_word[30] -> FIFO 0 head_word[7]
                            +0.139  FIFO 0 recent_writes[1] -> FIFO 0 head_word[6]
    top  func hold, fast    +0.093  u_lane1/pix_ready -> pix1_ready
                            +0.093  u_rate_server.memory_read[1] -> u_rate_g A_REN
    top  shift setup, slow  +0.338  rst_n -> u_lane3/rst_n (5.0 ns bound)
                            +0.408  rst_n -> u_lane2/rst_n

The top's setup paths all start and end in FIFO 0 of the PHY path, whose
capture registers the clock reaches about 0.24 ns before the launching ones.

Not fixed and not checked
=========================

- The top's global routing ends with 543 tracks of overflow (668 after the
  router gave up the non-default rules of 13 clock nets), in the passage
  between the PHY's keep-out and the lanes. Detailed routing left no violation
  and the DRC is clean.
- The PDK's extra DRC rules were not run at either level.

.. image:: img/release-1.3.1.png
   :width: 640
   :alt: Routed top of run release-1.3.1
