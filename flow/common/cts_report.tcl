# Clock tree, timing and SRAM clocks after a stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_SOURCE).odb $::env(REPORT_SOURCE).sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
if { [string match 4_* $::env(REPORT_SOURCE)] } {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set report_dir $::env(REPORTS_DIR)
set stem $::env(REPORT_SOURCE)
set summary [open $report_dir/${stem}_summary.txt w]

# Slack by corner
foreach corner $::env(CORNERS) {
  puts $summary [format "corner %-5s  setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f  hold_tns %10.3f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 3 > $report_dir/${stem}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $report_dir/${stem}_hold_fast.rpt

# Clock arrival at registers and macros, slow corner
# Arrivals are read at the clock pins of flops and clock gates, and at those of SRAMs and blocks,
# whose own insertion comes on top.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */A_CLK] [get_pins -quiet -hierarchical */clk]] {
    if { [lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $name] < 0 } { continue }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival > 1e9 } { continue }
    if { [get_property $pin name] ne "CLK" } {
      lappend macros [list [get_full_name $pin] $arrival]
    } else {
      lappend flops $arrival
    }
  }
  if { [llength $flops] == 0 } { continue }
  set low [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$flops]] / [llength $flops] }]
  puts $summary [format "clock %-5s  registers %6d  latency min %.3f  mean %.3f  max %.3f  spread %.3f" $name \
    [llength $flops] $low $mean $high [expr { $high - $low }]]
  foreach macro $macros {
    lassign $macro pin arrival
    puts $summary [format "clock %-5s  macro %-40s  latency %.3f  from mean %+.3f" $name $pin $arrival \
      [expr { $arrival - $mean }]]
  }
}
report_clock_skew -setup -digits 3 >> $report_dir/${stem}_skew.rpt
report_clock_skew -hold -digits 3 >> $report_dir/${stem}_skew.rpt

# Clock nets: fanout and slew
# A clock net is one that reaches a clock pin; its loads count buffers of the tree too.
set worst_fanout 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    incr loads
    if { [[$iterm getMTerm] getName] eq "CLK" } { set clocked 1 }
  }
  if { $clocked } { set worst_fanout [expr { max($worst_fanout, $loads) }] }
}
puts $summary "clock nets: largest fanout $worst_fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stem}_limits.rpt
close $summary
