=====================================================================
eco-spares-3: the code ceiling ECO with held wiring on the spare base
=====================================================================

The code ceiling ECO ran again on the base of run spares-2 (the same lane and
top DEFs as that clean build of commit 7cbbadd), with the fixes of this run to
the two misses of run eco-spares-2 after its clock fix: the antenna ratio of
594 on ``net5552`` and the lanes' scan input budget, 0.039 ns short at
``u_lane1/scan_in[2]``. The iterations ran in the build of run spares-2
(``/var/cache/banjo-rel7``); the recorded layout was made in the working build,
whose base DEFs are identical to it, at commit fcfba30 (ECO) and 3875366
(final stage). A sign-off in the working build failed on its own set-up (the
lane's sign-off results copied from the other build do not count as a run of
that GDS, and two DRC runs side by side ran out of memory), so the layout was
copied into the build of run spares-2 (the base and lane files are identical)
and signed off there at commit d358282, which changes nothing that the code
ceiling ECO reads.

Causes and fixes
================

Antenna. The lane's abstract gives an input's gate area on Metal4 only, so the
router's antenna check passed a lane input net that the ECO had re-laid with
236 um of Metal3 on the pin's side of a Metal4 hop, where the base diode sat
beyond that hop. The ECO's routing steps now give each lane input its gate
area, and each lane output its diffusion area, on every layer
(``flow/common/eco_lane_antenna.tcl``). Two nets broke the rule so counted in
the base already (``net5286``, ``net5552`` in the working build), which
sign-off passed there; they are held and counted only where their highest
cumulative ratio grows by more than 5%.

Scan input budget (finding 3). The route from ``scan_in[6]`` to
``u_lane1/scan_in[2]`` is 1.46 mm long, driven by an ``inv_2``. The router
re-laid it in both stages of the ECO, from Metal5 to 253 um (then 446 um) of
Metal3 beside the new wires. Three changes hold it:

- While the ECO's nets are routed, every other net is held as fixed metal
  except those within 5 um of a pin of a changed net: 10,046 unchanged nets
  keep their wires exactly. Sign-off still counts 4,778 nets rerouted (3,794
  changed nets, the rest moved near the new pins or by the repair), so the
  count fell by 34 only.
- The scan port chains were not recognised as such, because each net that
  ends at a lane carries the base's antenna diode, which the tracing counted
  as a load; so they were neither held in the repair nor kept. Diodes are now
  no loads, and the 139 chain nets stay fixed metal through the repair after
  routing as well.
- The repair after routing no longer frees or repairs the flow-only bounds:
  repaired, they had it widen the chains' inverters up to ``inv_16`` and move
  three start cells, two of them spares.

Attempts on the way, in the spare-2 build: with the bounds repaired, setup
+0.472 ns but 3 start cells moved; with the chains held but not traced,
``u_lane1/scan_in[2]`` 0.756 ns over budget (a repair ``buf_1`` on the route),
then 0.018 ns over (the route re-laid by the repair's router); that last
layout signed off (SIGNOFF PASS, 31 passed) and is the start of the clamp
run eco-clamp-2's first series.

Repair margin. The repair after routing aims at 0.15 ns of setup slack
(``CODE_LIMIT_REPAIR_MARGIN``), room on the ceiling paths for the taps of the
metal-only change; the clamp ECO on a start with +0.078 ns missed setup by
0.291 ns.

Verdicts
========

::

    SIGNOFF PASS banjo_oac-code_limit: 31 passed; not applicable: rebuilt, faults, record
    figures: synth_cells=16783 cell_area_um2=4.1687e+05 wire_length_um=2.4397e+06 power_mw=287.25
             setup_slack_ns=0.16415 hold_slack_ns=0.060698

The lane's sign-off is that of run spares-2 (SIGNOFF PASS oac_lane, 29
passed); it was not run again.

Own checks on this top (``make`` targets with the code ceiling's settings, as
``make signoff`` runs them): eqcheck proved the final netlist equal to the
patched RTL (EQUIVALENT, 10 s); the lane's equivalence, scan shift, four-state
reset, latency, outline, current density, flat timing, the lane view check,
the summed IR drop, the spare report and the test of each passed. The budget
check failed::

    check_budgets: func  slow scan_in* +1  output budget -0.100 to  3.600 ns, use  0.386 to  3.623 ns,
                   margin -0.023 ns at u_lane1/scan_out[3], 16 pins: FAIL

The scan input that failed before now passes (+0.155 ns at
``u_lane1/scan_in[2]``). The scan output route from ``u_lane1/scan_out[3]`` to
``scan_out[7]`` misses by 0.023 ns; its cause was not found in this run (its
wiring is held like the inputs'; lane 1's mean clock arrival at the slow
corner moved by 5 ps only). So ``make signoff`` would not pass on this top.

Figures
=======

From the stage's report (extraction in the flow, slow corner for setup, fast
for hold):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - eco-spares-2 (after its clock fix)
     - eco-spares-3
   * - Cells added / start cells removed / moved, stage
     - 1,563 / 727 / 0
     - 1,578 / 727 / 0
   * - Nets rerouted
     - 4,812 (sign-off, before the clock fix)
     - 4,778 (sign-off); 3,794 of them the changed nets of the functional
       step, while 10,046 others were held
   * - Setup func slow / hold func fast (ns), stage
     - +0.009 / +0.072
     - +0.163 / +0.061
   * - Flow-only bound, ``scan_in[6]`` to ``u_lane1/scan_in[2]`` (ns)
     - -0.634
     - -0.351 (``inv_2`` 0.886 ns)

Sign-off and own checks, against eco-spares-2 after its clock fix:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - eco-spares-2
     - eco-spares-3
   * - Verdict
     - FAIL (antenna)
     - PASS, 31 passed
   * - Cells added (sign-off)
     - 1,563 (stage)
     - 1,544
   * - Setup func slow / hold func fast (ns), sign-off
     - +0.009 / +0.072
     - +0.164 / +0.061
   * - Flat: func slow setup / func fast hold (ns)
     - +0.009 / +0.062
     - +0.163 / +0.061
   * - PHY pins setup / hold (ns), flat, written view
     - +3.766 / +0.109
     - +3.797 / +0.126
   * - Scan input margin, budget check, func slow (ns)
     - -0.039 at ``u_lane1/scan_in[2]``
     - +0.155 at ``u_lane1/scan_in[2]``
   * - Scan output margin, budget check, func slow (ns)
     - +0.093
     - -0.023 at ``u_lane1/scan_out[3]``
   * - Cell area (um2, spares included), power (mW)
     - 416,858, 287.2
     - 416,870, 287.25

Not done
========

``make eco-figures-code-limit`` (distances, PHY pins, Metal5 tiles) was not
run on this layout. Findings 1 and 2 are not fixed (run eco-spares-2). The
figures above are from the working build, not from a clean checkout.

The layout picture, drawn by ``scripts/layout_image.tcl`` in the final stage:

.. image:: img/eco-spares-3.png
   :width: 100%
