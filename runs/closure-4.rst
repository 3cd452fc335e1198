======================================================================
closure-4: corrected base signed off at both levels, one budget missed
======================================================================

This run was the first ``make signoff`` on a clean checkout (commit f15dedf)
after the corrections to release 1.1: the lanes' pixel input buffers under
their pins, each corner's lane view written from that corner's extraction as
the sign-off makes it, tie cells beside the lanes' tied edge inputs with the
lane's edge diodes removed, and the ECO summary with the sign-off constraints
apart. It took 38 minutes.

Verdicts
========

::

    SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS banjo_oac: 30 passed; not applicable: frozen, rebuilt, faults, record

    check_budgets: func  slow lane_id* +8  output budget  0.000 to  4.400 ns, use -0.013 to  3.389 ns,
      margin -0.013 ns at u_lane0/out_code[18], 720 pins (140 unloaded): FAIL
    check_budgets: shift slow lane_id* +8  output budget  0.000 to 20.800 ns, use -0.013 to  3.389 ns,
      margin -0.013 ns at u_lane0/out_code[18], 720 pins (140 unloaded): FAIL

The top's figures were setup +0.526 ns, hold +0.064 ns and 280.0 mW. Every own
check passed but the budget check: equivalence of both netlists, scan shift,
four-state reset, latency, outline, current density, the ``VDDA`` drop, flat
timing and its test, the new lane view check and its test, and the summed IR
drop and its test.

Cause
=====

The lane's outputs had a minimum delay of 0: the lane promised nothing about
how early an output changes after its clock, and the top was to need no hold
beyond that. The top's registers that capture lane outputs see the clock well
after the lanes' registers, since the tree delays them for the long routes from
the lanes. In flat timing ``u_phy_path.capture_word[18]`` saw the clock
0.62 ns after its launching register in lane 0 at the slow corner, so the top
needed its data held 0.013 ns beyond the lane's mean clock arrival.

Fix
===

Every lane output now has a minimum delay of -0.1 ns (-0.25% of the shift
period), as the pixel and scan inputs have (Banjo-OAC specification, section
Port budgets of the lane). That asks more of the lane, whose sign-off checks
its outputs against it, and gives the top 0.1 ns of that skew.

On the rebuilt levels the top's hold repair, with the flow's margin of 0.1 ns,
then put hold buffers on 37 of the pixel inputs. The band under the pixel pins
holds only the port buffers, so these were legalized far away, and the pixel
inputs went up to 1.6 ns over their budget (``u_lane2/pix_g[3]``). A second
rebuild moved them ahead of the band buffers, 0.49 ns over (``u_lane3/pix_r[1]``,
a 0.67 ns delay cell). The top's repair now leaves a pixel input's nets alone
on both sides of its band buffer: the lane's own hold buffers cover their
earliest arrival of -0.1 ns. Quick sign-off runs on the third rebuild (slack,
electrical and antenna at both levels) and the budget tables gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - closure-4
     - Outputs -0.1 ns
     - And pixel nets kept
   * - Lane outputs, least margin (ns)
     - -0.013
     - +0.151
     - +0.151
   * - Pixel inputs, least margin (ns)
     - within budget (the figure was not kept)
     - -1.602 (slow)
     - +0.067 (fast)
   * - Top setup / hold (ns)
     - +0.526 / +0.064
     - +0.491 / +0.100
     - +0.422 / +0.056
   * - Port groups within budget
     - 34 of 36
     - 32 of 36
     - 36 of 36

Run closure-5 repeats ``make signoff`` on the clean checkout with both fixes.
