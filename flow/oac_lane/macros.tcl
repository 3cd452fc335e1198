# Lane macro placement

source [file dirname [info script]]/plan.tcl

# State and row-buffer macros by wrapper
proc lane_macro { wrapper } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${wrapper}*u_macro" [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 801 "Lane macro of $wrapper: found [llength $found] instances"
  }
  return [lindex $found 0]
}

# Columns with pins toward the strips
# R90 puts the macro's pin edge east and MXR90 west, both with bit 0 at the south end.
place_macro -macro_name [lane_macro u_state_r] -location [list $plan(r_x) $plan(column_y)] -orientation R90 -exact
place_macro -macro_name [lane_macro u_state_g] -location [list $plan(g_x) $plan(column_y)] -orientation MXR90 -exact
place_macro -macro_name [lane_macro u_state_b] -location [list $plan(b_x) $plan(column_y)] -orientation R90 -exact
place_macro -macro_name [lane_macro u_rowbuf] -location [list $plan(rowbuf_x) $plan(column_y)] -orientation MXR90 -exact

# Keep cells off the column edges
set halo 2.4
foreach wrapper { u_state_r u_state_g u_state_b u_rowbuf } {
  set inst [[ord::get_db_block] findInst [lane_macro $wrapper]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set grow [expr { round($halo * $plan_dbu) }]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr { [$box xMin] - $grow }] [expr { [$box yMin] }] \
    [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }]
}
