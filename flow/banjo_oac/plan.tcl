# Top plan geometry

# The flow sources hooks inside a procedure; procedures here read these as globals.
global plan plan_block plan_dbu plan_core plan_die

# Outline and units
set plan_block [ord::get_db_block]
set plan_dbu [$plan_block getDbUnitsPerMicron]
proc plan_um { value } {
  return [expr { double($value) / $::plan_dbu }]
}
set plan_core [$plan_block getCoreArea]
set plan_die [$plan_block getDieArea]
set plan(core_lx) [plan_um [$plan_core xMin]]
set plan(core_ly) [plan_um [$plan_core yMin]]
set plan(core_ux) [plan_um [$plan_core xMax]]
set plan(core_uy) [plan_um [$plan_core yMax]]
set plan(die_ux) [plan_um [$plan_die xMax]]
set plan(die_ly) [plan_um [$plan_die yMin]]
set plan(die_uy) [plan_um [$plan_die yMax]]

# Instances by master
proc plan_instances { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } { lappend found $inst }
  }
  return [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $found]
}
proc plan_master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [plan_um [$master getWidth]] [plan_um [$master getHeight]]]
}

# Band of rows along the north side of the core, for the pixel ports' buffers
# Four rows put one sg13g2_buf_4 (3.84 um) under each of a lane's pixel pins, which stand 0.96 um
# apart. One empty row separates the band from the lanes' north edge.
set plan(row_height) 3.78
set plan(band_rows) 4
set plan(band_uy) $plan(core_uy)
set plan(band_ly) [expr { $plan(band_uy) - $plan(band_rows) * $plan(row_height) }]

# Lanes in a row south of the band, lane 0 in the west
# Origins sit on the site pitch in x and the Metal3 pitch in y, so the lanes' pins meet the top's
# tracks. The channels carry only the straight edge links between neighbours, so they are kept
# narrow and the die's height within its area goal goes to the strip.
set plan(channel) 10.08
lassign [plan_master_size oac_lane] plan(lane_width) plan(lane_height)
set plan(lane_y) [expr { $plan(band_ly) - $plan(row_height) - $plan(lane_height) }]
proc plan_lane_x { index } {
  return [expr { $::plan(core_lx) + $index * ($::plan(lane_width) + $::plan(channel)) }]
}

# PHY centred on the south side, with its keep-out
set plan(keepout) 15.0
lassign [plan_master_size sd_link_tx] plan(phy_width) plan(phy_height)
set plan(phy_x) [expr { round(($plan(die_ux) - $plan(phy_width)) / 2.0 / 0.48) * 0.48 }]
set plan(phy_y) $plan(core_ly)
set plan(keepout_lx) [expr { $plan(phy_x) - $plan(keepout) }]
set plan(keepout_ux) [expr { $plan(phy_x) + $plan(phy_width) + $plan(keepout) }]
set plan(keepout_uy) [expr { $plan(phy_y) + $plan(phy_height) + $plan(keepout) }]

# Rate tables on both sides of the PHY: red and green west, blue east
lassign [plan_master_size RM_IHPSG13_1P_256x48_c2_bm_bist] plan(rate_width) plan(rate_height)
set plan(rate_gap) 15.36
set plan(rate_g_x) [expr { $plan(keepout_lx) - $plan(rate_gap) - $plan(rate_width) }]
set plan(rate_r_x) [expr { $plan(rate_g_x) - $plan(rate_gap) - $plan(rate_width) }]
set plan(rate_b_x) [expr { $plan(keepout_ux) + $plan(rate_gap) }]
set plan(rate_y) $plan(core_ly)

# Tie columns in the side margins, beside the lanes' tied edge inputs
# A column's rows leave two sites free at the die edge and one at the lane. Its two TopMetal1 straps,
# 2.0 um wide for the via to TopMetal2 and 1.64 um apart, start 0.3 um from the die edge, VDD on the
# lane side.
# A tie cell serves at most eight pins, the PDK's fanout limit.
set plan(die_lx) [plan_um [$plan_die xMin]]
set plan(tie_fanout) 8
set plan(tie_die_sites) 2
set plan(tie_lane_sites) 1
set plan(tie_strap_width) 2.0
set plan(tie_strap_spacing) 1.64
set plan(tie_strap_edge) 0.3
