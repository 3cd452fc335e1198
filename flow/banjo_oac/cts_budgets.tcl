# Timing repair behind the top's clock tree

source $::env(PROJECT_ROOT)/tools/repair_reach.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Lane port budgets in functional mode, ns
# Each lane pin is bounded by its budget, for the flow alone, because the lanes' views leave a link
# about 2 ns of slack at the top and repair otherwise sizes such links for area (run closure-1).
set link_budget 4.4
set scan_budget 3.6
set pixel_budget 3.6
# Room kept for the spread of the launching registers' clock arrival about the lane's mean, and for
# the reconvergence credit that the derived setup time leaves out. The routes of the scan ports and
# of pix_ready keep a margin for the estimated wires, which the ECO, on extracted ones, does without.
set link_margin 0.25
set scan_margin 0.1
set pixel_margin 0.05
# The bounds of the scan and pix_ready routes count from the top's reference register, and the lane's
# budgets from the lane's mean clock arrival, which lies up to 0.1 ns from it (0.1 ns earlier at lane
# 3, run top-route-8). Both the repair and the ECO keep that skew.
set reference_skew 0.1

set clock [lindex [all_clocks] 0]
foreach candidate [all_clocks] {
  if { [get_name $candidate] eq "clk" } { set clock $candidate }
}
set period [get_property $clock period]
set uncertainty 0.2
set scene [lindex [sta::scenes] 0]
foreach candidate [sta::scenes] {
  if { [$candidate name] eq "slow" } { set scene $candidate }
}
set scene_name [$scene name]

# Latest arrival of a data pin, ns; with two corners loaded the latest is the slow corner's
proc pin_time { pin property side } {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if { [string is double -strict $value] && abs($value) < 1e6 } { lappend values $value }
  }
  if { [llength $values] == 0 } { return "" }
  return [tcl::mathfunc::$side {*}$values]
}

# Required time of a lane input at the slow corner, ns: the earliest over both edges
proc pin_required { pin } {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if { [string is double -strict $arrival] && [string is double -strict $slack]
         && abs($arrival) < 1e6 && abs($slack) < 1e6 } {
      lappend values [expr { $arrival + $slack }]
    }
  }
  if { [llength $values] == 0 } { return "" }
  return [tcl::mathfunc::min {*}$values]
}

# Early and late arrival of the rising clock at a pin at one corner, ns
proc clock_arrival { pin clock scene_name } {
  sta::with_output_to_variable text { report_arrival -scene $scene_name -digits 6 $pin }
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    error "cts_budgets: no clock arrival at [get_full_name $pin] in: $text"
  }
  return [list $early $late]
}

set lanes [get_cells -filter "ref_name == oac_lane"]
set counts [dict create link 0 scan_in 0 scan_out 0 pix_ready 0 skipped 0]
set bounds {}
set commands {}
set eco_commands {}
foreach lane $lanes {
  set lane_name [get_full_name $lane]
  set clock_pin [get_pins $lane_name/clk]
  lassign [clock_arrival $clock_pin $clock $scene_name] clock_early clock_late
  foreach pin [get_pins -of_objects $lane] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if { $direction eq "input" } {
      if { [regexp {^(clk|rst_n|scan_en|test_mode|lane_id|pix_|west_in_|east_in_)} $port] } { continue }
      set required [pin_required $pin]
      if { $required eq "" } {
        dict incr counts skipped
        continue
      }
      # Take the view's setup time from the plain check's required time
      # A bound on a lane input replaces the view's setup check, so the bound adds that time back.
      set setup [expr { $period + $clock_early - $uncertainty - $required }]
      if { [string match "scan_in*" $port] } {
        set driver [lsearch -inline -all -regexp [lmap p [get_fanin -to $pin -startpoints_only] { get_full_name $p }] {^scan_in\[}]
        if { [llength $driver] != 1 } {
          error "cts_budgets: $lane_name/$port is not fed by one scan input port: $driver"
        }
        set source [get_ports $driver]
        set port_arrival [pin_time $source arrival_max max]
        set port_delay [expr { $period * 0.25 }]
        # Arrival with the bound counts the reference latency and the port's delay; the route gets the rest
        set target [expr { $port_arrival + $scan_budget - $port_delay }]
        set bound [expr { $target + $setup - $reference_skew - $scan_margin }]
        set objects "-from \[get_ports {[lindex $driver 0]}\] -to \[get_pins {$lane_name/$port}\]"
        lappend commands "set_max_delay [format %.4f $bound] -ignore_clock_latency $objects"
        lappend eco_commands "set_max_delay [format %.4f [expr { $bound + $scan_margin }]] -ignore_clock_latency $objects"
        dict incr counts scan_in
      } else {
        # Links launched by the top's registers
        set bound [expr { $link_budget - $link_margin + $setup }]
        set objects "-from \$budget_registers -to \[get_pins {$lane_name/$port}\]"
        lappend commands "set_max_delay [format %.4f $bound] -ignore_clock_latency $objects"
        lappend eco_commands "set_max_delay [format %.4f $bound] -ignore_clock_latency $objects"
        dict incr counts link
      }
      lappend bounds [list $lane_name/$port $bound]
    } elseif { [regexp {^(scan_out|pix_ready)} $port] } {
      set loads [get_fanout -from $pin -endpoints_only]
      set targets [get_ports -quiet [lmap p $loads { get_full_name $p }]]
      if { [llength $targets] != 1 } {
        error "cts_budgets: $lane_name/$port does not reach one output port"
      }
      set arrival [pin_time $pin arrival_max max]
      if { $arrival eq "" } {
        error "cts_budgets: no arrival at $lane_name/$port"
      }
      # The view's clock-to-output at this pin; the bound counts the port's output delay against it
      set arc [expr { $arrival - $clock_late }]
      if { [string match "scan_out*" $port] } {
        set exact [expr { $arc + $scan_budget - $reference_skew }]
        set bound [expr { $exact - $scan_margin }]
      } else {
        set exact [expr { $arc + $pixel_budget - $reference_skew }]
        set bound [expr { $exact - $pixel_margin }]
      }
      set objects "-through \[get_pins {$lane_name/$port}\] -to \[get_ports {[get_full_name [lindex $targets 0]]}\]"
      lappend commands "set_max_delay [format %.4f $bound] -ignore_clock_latency $objects"
      lappend eco_commands "set_max_delay [format %.4f $exact] -ignore_clock_latency $objects"
      dict incr counts [expr { [string match "scan_out*" $port] ? "scan_out" : "pix_ready" }]
      lappend bounds [list $lane_name/$port $bound]
    }
  }
}
puts "cts_budgets: bounds at the $scene_name corner on [join [lmap {kind count} $counts { list $count $kind }] {, }]"
foreach entry [lsort -index 1 -real $bounds] {
  puts [format "cts_budgets: %-34s %.3f ns" {*}$entry]
}
if { [dict get $counts skipped] > 0 } {
  error "cts_budgets: [dict get $counts skipped] lane inputs could not be timed"
}

# Write the bounds for this stage, and for the ECO without the margins for estimated wires
proc write_bounds { file commands use } {
  set channel [open $file w]
  puts $channel "# Lanes' port budgets as bounds for $use, written by flow/banjo_oac/cts_budgets.tcl"
  puts $channel "# behind the clock tree; read after the functional constraints."
  puts $channel "set budget_registers \[all_registers -edge_triggered -clock_pins\]"
  foreach command $commands { puts $channel $command }
  close $channel
}
write_bounds $::env(RESULTS_DIR)/budget_bounds.sdc $commands "the repairs on estimated wires"
write_bounds $::env(RESULTS_DIR)/budget_bounds_eco.sdc $eco_commands "the ECO on extracted wires"
source $::env(RESULTS_DIR)/budget_bounds.sdc

repair_timing_helper
detailed_placement
check_placement -verbose
