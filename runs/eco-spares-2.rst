==============================================================
eco-spares-2: the code ceiling ECO on the base with the spare row
==============================================================

After run spares-2, ``make signoff SIGNOFF_TOP=banjo_oac-code_limit`` ran on
the same build of commit 7cbbadd and took 56 minutes. The ECO used release
1.2's method, with the fixes of this release: the repair buffers a lane
output over its capacitance limit by hand, no free spare flop is a chain
neighbour, and every spare cell is a start cell that the ECO leaves alone.

Verdicts
========

::

    SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 164.2 ps (at most 150), u_code_limit.active_ceilings[7]$_DFFE_PP1P_/CLK; 8 of 4045 pins over
    SIGNOFF FAIL banjo_oac-code_limit (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, faults, record

Every own check passed on the ECO's top: equivalence of its final netlist
with the patched RTL, scan shift, four-state reset, latency, outline, current
density, flat timing, the lane view check, the budget check, the summed IR
drop, the spare report, and the test of each.

The clock slew miss comes from the functional step's clock joins. Where the
leaf nearest a new register had a full parent, the register joined the
nearest leaf with room, up to 332 um away, and 8 clock pins of new registers
saw their edge slow to 164 ps at the typical corner. Commit 19a6c08 makes such
a register take a new leaf buffer on the parent of the nearest leaf that has
room, which the step then places beside the register.

Figures against release 1.2
===========================

``make eco-figures-code-limit`` measured this run's layout against its base,
on the sign-off's parasitics. Release 1.2's figures are those of its findings
and of run release-1.2; the distance to connected cells was not measured
there.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release-1.2
     - eco-spares-2
   * - Cells added / start cells removed / moved (sign-off)
     - 1,698 / 713 / 0
     - 1,548 / 727 / 0
   * - Nets rerouted (sign-off)
     - 4,946
     - 4,812
   * - New cells from their first places, mean / largest (um)
     - 257 / 1,243
     - 276 / 1,221
   * - New cells from the cells that they join, mean / largest (um)
     - not measured
     - 137 / 1,779 (``load_slew13279``)
   * - PHY pins setup (slow) / hold (fast) (ns), flat
     - +3.496 / not given
     - +3.865 / +0.122
   * - Metal5 tiles of 20 um over 90% use
     - 21 (base 0)
     - 15 (base 0)
   * - Lane scan input margin, budget check, func slow (ns)
     - +0.071 (base +0.185)
     - +0.174 at ``u_lane1/scan_in[2]`` (base +0.396)
   * - Flow-only bounds, slow (ns)
     - -0.108 on 4 ends
     - -0.358 on 2 ends
   * - Setup func slow / hold func fast (ns), sign-off
     - +0.418 / +0.063
     - +0.057 / +0.070

The worst flow-only bound is the route from ``scan_in[6]`` to
``u_lane1/scan_in[2]``, where an ``inv_2`` that the repair placed takes
0.892 ns. The lanes' budget check, which holds the sign-off's budgets, passes
that route with +0.174 ns. The route with the most added capacitance is
``scan_in[9]`` to ``u_lane2/scan_in[1]``, from 507 to 728 fF, of which 40 fF
couple to new nets and 60 fF to rewired old nets; the rest comes from old nets
that the router re-laid.

Findings 1 to 3 of release 1.2 stand: the method still copies the changed
cones (727 start cells removed), new cells still land up to 1.2 mm from their
first places, and the scan routes still gain capacitance from re-laid old
nets. The spare row and the free sites at the PHY register did not shorten
the placement's spread. The Metal5 tiles over 90% fell from 21 to 15 and the
PHY pins' setup rose by 0.37 ns. A rework that keeps the layout's gate at each
changed endpoint (removing 117 start cells in place of 727) was ported to
this release's scripts and run on the base with spares; its repair did not
close (setup -0.039 ns after two rounds), and it did not land.

Not checked
===========

The PDK's extra DRC rules and the stricter antenna deck on the top's GDS were
not run. The clock fix of commit 19a6c08 is recorded in the next section.

After the clock join fix
========================

The functional step of commit 19a6c08 gave each new register beyond reach of
a leaf a new leaf buffer (14 in all, 7 before) and joined none more than 30 um
away; the removed start cells stayed the same 727, and 1,563 cells were added
(1,575 before). The stage ran in the working build and its results were copied
into the build of this run, whose base levels they share (same DEFs), and the
code ceiling's sign-off and own checks ran there again, without the lane's.

The clock check passed (16 of 16 items), but the antenna check failed on one
net that the ECO rerouted::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net5552 on Metal3 at u_lane0/rate_rsp_data[16] (ratio 593.80, at most 200.00)
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL banjo_oac-code_limit (not signed off): 30 passed; failed: antenna; not applicable: rebuilt, faults, record

The net runs from the rate server into lane 0, whose abstract carries no
antenna values, so the repair's own antenna check passed it. Most likely the
diode that the base places beside the lane input no longer lies between the
rerouted Metal3 wire and the pin; that was not traced. The miss is open. Setup +0.009 ns (func slow), hold +0.072 ns (func fast), power
287.2 mW, cell area 416,870 um^2 with spares.

Own checks on this layout: equivalence with the patched RTL (5 s) and of the
lane, scan shift, four-state reset, latency, outline, current density, flat
timing (func slow setup +0.009 / hold +0.152 ns, func fast +3.140 / +0.062 ns;
PHY pins +3.766 / +0.109 ns), the lane view check, the summed IR drop (VDD
0.837, VSS 1.305, ``VDDA`` 6.778 mV), the spare report and their tests passed.
Two failed::

    check_budgets: func  slow scan_in* +1  input  budget -0.100 to  3.600 ns, use  0.276 to  3.639 ns, margin -0.039 ns at u_lane1/scan_in[2], 16 pins: FAIL
    check-lane-views-test: FAIL, the views on the flow's parasitics passed

The scan route into ``u_lane1/scan_in[2]`` is the one that the flow-only bound
already flagged before the clock fix (-0.358 ns there, with the lanes' budget
check then at +0.174 ns); the rerouting after the fix took the rest of its
margin. Finding 3 thus still stands. The lane view check's test expects the
views written on the flow's own parasitics to be refused as optimistic; on this
top no path across the lane boundary shows that optimism, so the test passed
them. Both are open.

.. image:: img/eco-spares-2.png
   :width: 100%
