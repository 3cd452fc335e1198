==================================================================
top-route-6: the lanes' port budgets as bounds in the top's repair
==================================================================

The budget check across the levels failed on 15 port groups in run closure-1.
Flat timing of both levels showed the cause on each path. The top is timed on
the lanes' views, whose setup arcs carry only what a lane needs inside, so a
link into a lane showed about 2 ns of slack at the top, and repair sized its
cells for area:

::

    u_regs.update_en/Q 3.777 -> load_slew9812 (sg13g2_buf_1, 0.191 pF) 4.898
      -> rebuffer5506 (sg13g2_inv_1) 6.183 -> ... -> u_lane3/update_en 8.170
    scan_in[9] 4.655 -> port buffer (0.479 pF) 5.024 -> rebuffer4482 (sg13g2_inv_2) 7.050
      -> rebuffer4483 (sg13g2_inv_1) 7.743 -> u_lane2/scan_in[1]
    u_lane1/pix_ready 4.512 -> hold9639 (sg13g2_dlygate4sd2_1, placed at x = 719 um) 5.493
      -> port_buffer_pix1_ready (x = 1,851 um) 5.905

The weak chains on the links and scan routes came from the repair at the
floorplan and were sized down for area behind the tree. The delay cell on
``pix_ready`` was added by hold repair at global routing and legalized 1.1 mm
west of its pin, so the net ran there and back.

In this run the repair behind the tree bounds each lane pin by its budget
(Banjo-OAC specification, section How the top keeps the budgets): 400 link
inputs, 16 scan inputs, 16 scan outputs and 4 ``pix_ready`` outputs. The
bounds pass into the stage's constraints and so hold through global routing,
with 0.1 ns kept on the scan routes and 0.05 ns on ``pix_ready`` for the
estimated wires. The repair also goes on to the ends within reach. Behind the
tree the repair left 11 bounds failing, by up to 0.346 ns on estimated wires,
all on the scan routes of lanes 2 and 3; global routing's repair met every one.

Results
=======

.. list-table::
   :header-rows: 1

   * - Budget check, func slow
     - closure-1
     - top-route-6
   * - Links into the lanes (worst)
     - 5.392 ns of 4.4 (lane 3 ``update_en``)
     - 3.981 ns of 4.4
   * - Scan inputs
     - 4.984 ns of 3.35 (lane 2)
     - 3.635 ns of 3.35 (lane 3)
   * - Scan outputs
     - 5.046 ns of 3.35 (lane 3)
     - 3.343 ns of 3.35
   * - ``pix_ready``
     - 4.628 ns of 3.6
     - 3.393 ns of 3.6
   * - Pixel inputs
     - 3.597 ns of 3.6
     - 3.742 ns of 3.6 (lane 1 ``pix_sof``)
   * - Failing port groups, all modes and corners
     - 15 of 36
     - 4 of 36

Two causes remained. The antenna diodes of three pixel inputs
(``lane_diode_303`` of lane 1's ``pix_sof`` at x = 722 um, its buffer at
1,852 um) were legalized 1.1 mm from their pins, which cost 0.15 ns. Global
routing's estimate gave the long scan routes about half the capacitance that
extraction finds: the route from ``scan_in[14]`` to lane 3's ``scan_in[2]``
had stages loaded with 0.16 to 0.18 pF and took 1.115 ns at global routing,
against 0.29 to 0.34 pF and 1.71 ns once extracted. So the repair met bounds
that the layout then missed. Run top-route-7 takes both on.

The sign-off run on this layout passed every check up to LVS, which stopped
because the lane's GDS was rebuilt for the next run while the check ran.
Setup at the top was +0.171 ns before the ECO and +0.259 ns after it (ECO
figures, func slow), hold +0.018 ns at the fast corner.
