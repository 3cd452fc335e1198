# Top macro placement

source [file dirname [info script]]/plan.tcl

proc fix_macro { inst } {
  [[ord::get_db_block] findInst $inst] setPlacementStatus FIRM
}

# Lanes west to east by instance name
set lanes [plan_instances oac_lane]
if { [llength $lanes] != 4 } {
  utl::error FLW 830 "Expected four lanes, found [llength $lanes]."
}
set index 0
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list [plan_lane_x $index] $plan(lane_y)] -orientation R0 -exact
  fix_macro [$lane getName]
  incr index
}

# PHY with its data pins facing the strip
set phy [lindex [plan_instances sd_link_tx] 0]
place_macro -macro_name [$phy getName] -location [list $plan(phy_x) $plan(phy_y)] -orientation R0 -exact
fix_macro [$phy getName]

# Rate tables mirrored so that their pins face north
foreach { wrapper key } { u_rate_r rate_r_x u_rate_g rate_g_x u_rate_b rate_b_x } {
  set found {}
  foreach inst [plan_instances RM_IHPSG13_1P_256x48_c2_bm_bist] {
    if { [string match "${wrapper}.*" [$inst getName]] } { lappend found [$inst getName] }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 831 "Rate table of $wrapper: found [llength $found] instances."
  }
  place_macro -macro_name [lindex $found 0] -location [list $plan($key) $plan(rate_y)] -orientation MX -exact
  fix_macro [lindex $found 0]
}

# PHY keep-out: no cells, and no routing but the PHY's own
# The keep-out runs from the die's south edge, below the PHY, up to 15 um above it. Metal2 stays open
# in the bands above and below the PHY, on which its data and serial pins leave it; a wire there can
# only end on a PHY pin, since every other layer of the keep-out is closed.
set block [ord::get_db_block]
proc um_to_dbu { value } {
  return [expr { round($value * $::plan_dbu) }]
}
set phy_lx [um_to_dbu $plan(phy_x)]
set phy_ux [um_to_dbu [expr { $plan(phy_x) + $plan(phy_width) }]]
set phy_ly [um_to_dbu $plan(phy_y)]
set phy_uy [um_to_dbu [expr { $plan(phy_y) + $plan(phy_height) }]]
set keepout_lx [um_to_dbu $plan(keepout_lx)]
set keepout_ux [um_to_dbu $plan(keepout_ux)]
set keepout_ly [um_to_dbu $plan(die_ly)]
set keepout_uy [um_to_dbu $plan(keepout_uy)]
set outer [list $keepout_lx $keepout_ly $keepout_ux $keepout_uy]
odb::dbBlockage_create $block {*}$outer
set sides [list \
  [list $keepout_lx $keepout_ly $phy_lx $keepout_uy] \
  [list $phy_ux $keepout_ly $keepout_ux $keepout_uy]]
set ends [list [list $phy_lx $phy_uy $phy_ux $keepout_uy]]
if { $phy_ly > $keepout_ly } {
  lappend ends [list $phy_lx $keepout_ly $phy_ux $phy_ly]
}
foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 } {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach band $sides {
    odb::dbObstruction_create $block $tech_layer {*}$band
  }
  if { $layer ne "Metal2" } {
    foreach band $ends {
      odb::dbObstruction_create $block $tech_layer {*}$band
    }
  }
}

# TopMetal2 kept clear of the strip grid over the PHY and its keep-out
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal2] {*}$outer

# Edge links between neighbour lanes stay bare wires
# Neighbour lanes face each other across the channel, where the top has no rows, so a buffer on such
# a net would be placed 2 mm away in the strip.
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0 || [llength [$net getBTerms]] > 0 } { continue }
  set bare 1
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] ne "oac_lane" } { set bare 0 }
  }
  if { !$bare } { continue }
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr { max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  if { $span < [um_to_dbu 50.0] } {
    $net setDoNotTouch 1
  }
}

# Rate-table read registers beside the pins
# Each table's read data is registered in its wrapper; the group is held to a band just north of the
# table's pin edge, so the 5.4 ns clock-to-output of the macro is not followed by a long wire.
foreach table [plan_instances RM_IHPSG13_1P_256x48_c2_bm_bist] {
  set wrapper [lindex [split [$table getName] .] 0]
  set box [$table getBBox]
  set region [odb::dbRegion_create $block ${wrapper}_read]
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + [um_to_dbu 30.0] }]
  set group [odb::dbGroup_create $region ${wrapper}_read]
  foreach inst [$block getInsts] {
    if { [string match "${wrapper}.read_data*" [$inst getName]] } { $group addInst $inst }
  }
}

# PHY register band
# Left to the placer, the PHY register spread over 1 mm east of the PHY, and its bits ran back west
# to their pins through the strip's routing passage above the PHY, where every link between the
# strip's west and east halves also passes. The register is held to a band right over the PHY's pins instead.
set phy_band [um_to_dbu 45.36]
set phy_register {}
foreach inst [$block getInsts] {
  if { [regexp {^u_phy_path\.phy_(data|valid)} [$inst getName]] } { lappend phy_register $inst }
}
if { [llength $phy_register] != 121 } {
  utl::error FLW 832 "PHY register: found [llength $phy_register] of 121 bits."
}
set region [odb::dbRegion_create $block phy_register]
odb::dbBox_create $region [um_to_dbu $plan(phy_x)] [um_to_dbu $plan(keepout_uy)] \
  [um_to_dbu [expr { $plan(phy_x) + $plan(phy_width) }]] [expr { [um_to_dbu $plan(keepout_uy)] + $phy_band }]
set group [odb::dbGroup_create $region phy_register]
foreach inst $phy_register { $group addInst $inst }
