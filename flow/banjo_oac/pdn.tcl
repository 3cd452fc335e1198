# Top power grid

source [file dirname [info script]]/plan.tcl

# Supply nets; VDDA reaches only the PHY
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDDA -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip grid: rails, TopMetal1 upright, TopMetal2 across the whole die as the block's pins
# The TopMetal2 straps repeat every 80 um, centred from 65 um up, which puts a VSS strap on each of
# the PHY's VSS bars (60, 140, 220 um) and a VDD strap on each VDD bar (100, 180 um), and none on the
# VDDA bar (20 um).
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 80.0 -offset 65.0 -starts_with GROUND -extend_to_boundary

# A pair of narrower TopMetal2 straps over the north band, which the 80 um pattern misses
set band_offset [expr { $plan(band_ly) + 2.5 - $plan(core_ly) }]
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -spacing 2.5 -pitch 80.0 -offset $band_offset -number_of_straps 1 \
  -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid top -layers { Metal1 TopMetal1 }
add_pdn_connect -grid top -layers { TopMetal1 TopMetal2 }

# Tie columns in the side margins: rails, and a strap of each supply up to the TopMetal2 straps
# The margins lie outside the core, so each column gets a voltage domain of its own over a region.
# pdngen takes the offset as the first strap's centre but refuses a set that ends less than a half
# width inside the region, so the region reaches 1 um past the margin on both sides.
set columns [dict create]
foreach row [$plan_block getRows] {
  if { [regexp {^(edge_ties_.*_(west|east))_[0-9]+$} [$row getName] -> column side] } {
    dict lappend columns $column [$row getBBox]
  }
}
set reach [expr { round(1.0 * $plan_dbu) }]
set pair [expr { $plan(tie_strap_width) + $plan(tie_strap_spacing) }]
dict for { column boxes } $columns {
  set ly [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  if { [string match *_west $column] } {
    set lx [expr { [$plan_die xMin] - $reach }]
    set ux [expr { [$plan_core xMin] + $reach }]
    set first [expr { $plan(die_lx) + $plan(tie_strap_edge) + $plan(tie_strap_width) / 2.0 }]
    set starts_with GROUND
  } else {
    set lx [expr { [$plan_core xMax] - $reach }]
    set ux [expr { [$plan_die xMax] + $reach }]
    set first [expr { $plan(die_ux) - $plan(tie_strap_edge) - $plan(tie_strap_width) / 2.0 - $pair }]
    set starts_with POWER
  }
  set region [odb::dbRegion_create $plan_block $column]
  odb::dbBox_create $region $lx $ly $ux $uy
  set_voltage_domain -name $column -region $column -power VDD -ground VSS
  define_pdn_grid -name $column -voltage_domains $column -starts_with $starts_with
  add_pdn_stripe -grid $column -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid $column -layer TopMetal1 -width $plan(tie_strap_width) -spacing $plan(tie_strap_spacing) \
    -pitch [expr { 2 * $pair }] -offset [expr { $first - [plan_um $lx] }] -number_of_straps 1
  add_pdn_connect -grid $column -layers { Metal1 TopMetal1 }
  add_pdn_connect -grid $column -layers { TopMetal1 TopMetal2 }
}

# Lanes: their TopMetal1 straps are their supply pins
foreach lane [plan_instances oac_lane] {
  set grid [regsub -all {[^A-Za-z0-9]} [$lane getName] _]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances "^[$lane getName]\$" -grid_over_boundary
  add_pdn_connect -grid $grid -layers { TopMetal1 TopMetal2 }
}

# Rate tables: Metal5 across their upright Metal4 bars
foreach table [plan_instances RM_IHPSG13_1P_256x48_c2_bm_bist] {
  set grid [regsub -all {[^A-Za-z0-9]} [$table getName] _]
  define_pdn_grid -name $grid -voltage_domains CORE -macro \
    -instances "^[string map {. \\. [ \\[ ] \\]} [$table getName]]\$" -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
  add_pdn_connect -grid $grid -layers { Metal4 Metal5 }
  add_pdn_connect -grid $grid -layers { Metal5 TopMetal1 }
}

# PHY: the strip grid stops at its keep-out
# TopMetal2 obstructions over the PHY and its keep-out, made with the macros, cut the strip's straps
# there. The PHY's own straps across the keep-out are drawn after the grid (phy_supply.tcl).
