# Lane power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr { double([[$block getCoreArea] xMin]) / $dbu }]
set core_ux [expr { double([[$block getCoreArea] xMax]) / $dbu }]
set strap_width 4.0
set strap_gap 25.0

# Logic grid: rails, Metal5 across, TopMetal1 upright as the lane's pins
# Metal5 runs parallel to the rails, so both reach TopMetal1 where they cross it.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer Metal5 -width 1.8 -pitch 37.8 -offset 9.45
add_pdn_connect -grid lane -layers { Metal1 TopMetal1 }
add_pdn_connect -grid lane -layers { Metal5 TopMetal1 }

# Supply bars of one macro pin, as x ranges in the lane
proc bar_span { inst pin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set transform [$inst getTransform]
  set low -1e9
  set high 1e9
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      set low [expr { max($low, double([$rect xMin]) / $dbu) }]
      set high [expr { min($high, double([$rect xMax]) / $dbu) }]
    }
  }
  return [list $low $high]
}

# TopMetal1 strap places
# Turned R90, each macro's Metal4 bars run across its column: VDD! bars only near the pin edge,
# VDDARRAY! bars only away from it, VSS! bars across the whole width. Each column therefore gets
# one strap of each kind over the bars it must reach; the strips and the north take straps every 25 um.
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend columns $inst }
}
set straps {}
foreach inst $columns {
  lassign [bar_span $inst VDD!] vdd_low vdd_high
  lassign [bar_span $inst VDDARRAY!] array_low array_high
  set vdd [expr { ($vdd_low + $vdd_high) / 2.0 }]
  set array [expr { ($array_low + $array_high) / 2.0 }]
  lappend straps [list $vdd VDD] [list $array VDD] [list [expr { ($vdd + $array) / 2.0 }] VSS]
}
set taken {}
foreach inst $columns {
  set box [$inst getBBox]
  lappend taken [list [expr { double([$box xMin]) / $dbu - $strap_gap / 2.0 }] [expr { double([$box xMax]) / $dbu + $strap_gap / 2.0 }]]
}
set net VSS
for { set x [expr { $core_lx + $strap_gap / 2.0 }] } { $x < $core_ux - $strap_width } { set x [expr { $x + $strap_gap }] } {
  set free 1
  foreach span $taken {
    if { $x > [lindex $span 0] && $x < [lindex $span 1] } { set free 0 }
  }
  set net [expr { $net eq "VDD" ? "VSS" : "VDD" }]
  if { $free } { lappend straps [list $x $net] }
}
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap x net
  add_pdn_stripe -grid lane -layer TopMetal1 -width $strap_width -nets $net -number_of_straps 1 -pitch 100.0 \
    -offset [format %.2f [expr { $x - $core_lx - $strap_width / 2.0 }]]
}

# Macro columns: via stacks from the bars to the straps above them, and no Metal5
foreach inst $columns {
  set name [$inst getName]
  set grid column_[regsub -all {[^A-Za-z0-9]} $name _]
  define_pdn_grid -name $grid -voltage_domains CORE -macro \
    -instances [list "^[string map {. \\. [ \\[ ] \\]} $name]\$"] -grid_over_boundary
  add_pdn_connect -grid $grid -layers { Metal4 TopMetal1 }
}
