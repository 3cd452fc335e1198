# Timing, SRAM paths, utilization and congestion at placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report_dir $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slack by corner
set summary [open $report_dir/place_summary.txt w]
foreach corner $::env(CORNERS) {
  set setup [worst_slack -max -scene $corner]
  set tns [total_negative_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  puts $summary [format "corner %-5s  setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f" $corner $setup $tns $hold]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 3 > $report_dir/place_setup_slow.rpt

# SRAM read and write paths at the slow corner
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $macros] {
  set name [$inst getName]
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  set inputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
  report_checks -path_delay max -scenes slow -through $outputs -group_path_count 1 -digits 3 \
    >> $report_dir/place_sram_paths.rpt
  report_checks -path_delay max -scenes slow -to $inputs -group_path_count 1 -digits 3 \
    >> $report_dir/place_sram_paths.rpt
}

# Utilization: cells and macros over the core less the partitions
# The core is the one the floorplan was given; placed partitions count as neither.
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set core_area [expr { ($core_ux - $core_lx) * ($core_uy - $core_ly) }]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getName] eq "oac_lane" } {
    set core_area [expr { $core_area - $area }]
  } elseif { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}
puts $summary [format "cells %d  cell_area_um2 %.0f  macro_area_um2 %.0f  own_core_area_um2 %.0f" \
  $cell_count $cell_area $macro_area $core_area]
puts $summary [format "utilization_pct %.1f  (cells and macros over the core less partitions)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts $summary [format "logic_density_pct %.1f  (cells over the core less macros)" \
  [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
close $summary

# Congestion by a global route of the placed cells
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
estimate_parasitics -global_routing
set summary [open $report_dir/place_summary.txt a]
foreach corner $::env(CORNERS) {
  puts $summary [format "corner %-5s  setup_wns %8.3f  setup_tns %10.3f  (global route)" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
}
close $summary
