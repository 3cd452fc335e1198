============================================================
closure-2: lane budgets re-split, top refused on one antenna
============================================================

Run release-1.0 left three port groups over the lane's budgets: lane 3's scan
inputs at the slow corner, whose 4.4 mm route took 1.57 ns against the 1.5 ns
allowed, and the pixel inputs' hold side at the fast corner, 0.001 ns early,
because the top's reference register sees the clock up to 0.1 ns off a lane's
registers. The lane's budgets were re-split (Banjo-OAC specification, section
Port budgets of the lane): the scan route allowance is 1.75 ns, so the scan
ports get 3.6 ns in ``func`` and 30% in ``shift``, and the pixel and scan
inputs' minimum delay is -0.1 ns. Both ask more of the lane and leave the top's
own constraints as they were. The top's repair keeps 0.1 ns of that skew on
the scan inputs' bounds.

``make signoff`` then ran on a clean checkout of commit 7243b83.

Verdicts
========

::

    SIGNOFF PASS oac_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL banjo_oac (not signed off): 28 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, faults, record

    fail nets: 1 nets break an antenna rule: net9887 on Metal3 at u_lane3/east_in_eff[18] (ratio 1313.58, at most 200.00)
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_lane3/east_in_eff[18] 2.555 ns (at most 2.504), u_lane3/east_in_eff[10] 2.525 ns (at most 2.504)

The re-synthesized lane (its constraints changed) signed off with setup
+0.727 ns and hold +0.063 ns. Every own check passed except the budget
check's refusal test, whose comparison counted the unchanged run's new pass
line as a changed line; the test now leaves both runs' verdicts out. The budget
check itself passed in all 36 groups, with lane 3's scan inputs at 3.447 ns of
3.6 and the pixel inputs' earliest arrival 0.039 ns after the lane's mean
clock.

Cause
=====

Lane 3's east inputs are tied at the top. The net of ``east_in_eff[18]`` left
its slew buffer in the strip, ran west to the channel between lanes 2 and 3,
up that channel on Metal4 to the north margin, 1,180 um east along it on
Metal3, and down the east margin on Metal2 to the pin, because the 6.72 um east
margin was full of the other tied nets (57 nets serve the two tied edges). Its diode stands in the strip and
joins the net through Metal4 only, so the Metal3 run reached the pin's gate
unprotected, and the 4 mm wire broke the slew limit by 2%. Run release-1.0
passed both checks on these nets; the re-synthesized lane's views changed the
top's repairs and routing enough to send two of them round.

An attempt to put the tied pins of each edge on nets of eight, nine a side
instead of 28, made global routing overflow by 3,183 tracks (Metal2 and Metal4
in both side margins at the pins' height) once repair had split those nets
again for slew, so it was dropped.

Fix
===

Each lane now has an antenna diode beside each of its 132 west and east input
pins, and its abstract gives those pins a diffusion area (2.0154 um2 on Metal3
for ``east_in_eff[18]``), so a top wire is protected however it reaches the
pin. The top's scan output and ``pix_ready`` bounds also keep the 0.1 ns
reference skew, since a partial sign-off of the top with the lane diodes found
lane 3's ``scan_out[3]`` 0.003 ns over its budget at the slow corner.

A partial sign-off (antenna, electrical and slack) of both rebuilt levels then
passed: top antenna and electrical clean, top setup +0.907 ns, hold +0.043 ns;
lane setup +0.712 ns, hold +0.059 ns; and the budget check passed in all 36
groups. The whole run is release-1.1.

Not checked here: nothing beyond the partial sign-off was run on the fix.

.. image:: img/closure-2.png
   :width: 640
   :alt: Routed top of run closure-2
