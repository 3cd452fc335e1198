# Timing summary for run records

# Slack of every scene, as eco.tcl measured it
set summary [open $::env(ECO_SUMMARY) w]
puts $summary "Timing of $design ([file tail [file dirname $::env(ECO_SOURCE)]]/[file tail $::env(ECO_SOURCE)])"
puts $summary "Wires extracted with the kit's rules, capacitance scaled by corner: $cap_scale"
puts $summary ""
puts $summary "Worst slack by scene (ns), with the failing ends"
foreach line [state_lines $state] { puts $summary $line }

# Clock arrival at a register's clock pin, late for setup and early for hold; empty for a port
proc launch_latency { pin scene side } {
  if { [get_property $pin is_port] } { return "" }
  foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
    if { ![get_property $clock_pin is_register_clock] } { continue }
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $clock_pin }
    foreach line [split $text \n] {
      if { [regexp {\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $line -> early late] } {
        return [expr { $side eq "max" ? $late : $early }]
      }
    }
  }
  return ""
}

# Worst paths of a scene, each split into skew, cell and wire delay
# A stage into an output pin is a cell's delay, one into an input pin a wire's.
proc worst_paths { scene side } {
  set lines {}
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set points [get_property $end points]
    set launch [launch_latency $start $scene $side]
    set previous [expr { $launch eq "" ? [get_property [lindex $points 0] arrival] : $launch }]
    set cells 0.0
    set wires 0.0
    set largest {0.0 - -}
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr { $arrival - $previous }]
      set previous $arrival
      if { [get_property $pin direction] eq "output" || ([get_property $pin is_port] && [get_property $pin direction] eq "input") } {
        set cells [expr { $cells + $delay }]
        if { $delay > [lindex $largest 0] && ![get_property $pin is_port] } {
          set cell [get_property $pin instance]
          set largest [list $delay [get_full_name $cell] [get_property $cell ref_name]]
        }
      } else {
        set wires [expr { $wires + $delay }]
      }
    }
    if { $launch eq "" || [get_property $finish is_port] } {
      set skew "     -"
    } else {
      set skew [format %+6.3f [expr { [$end target_clk_delay] * 1e9 - $launch }]]
    }
    lappend lines [format "  %+7.3f  skew %s  cells %6.3f  wires %6.3f  largest %6.3f %s (%s)" \
      [get_property $end slack] $skew $cells $wires {*}$largest]
    lappend lines "           [get_full_name $start] -> [get_full_name $finish]"
  }
  return $lines
}

# Five worst paths of each mode
# Skew is the capture clock's latency less the launch clock's. At a block's pin the capture clock
# stops at the pin, and the block's own insertion is part of its setup or hold time.
puts $summary ""
puts $summary "Paths: slack, skew (capture less launch clock), cell and wire delay, and the slowest cell (ns)"
foreach mode [dict keys $modes] {
  puts $summary ""
  puts $summary "Mode $mode, five worst setup paths at slow"
  foreach line [worst_paths ${mode}_slow max] { puts $summary $line }
  puts $summary "Mode $mode, five worst hold paths at fast"
  foreach line [worst_paths ${mode}_fast min] { puts $summary $line }
}

# Clock latency at the registers, midway between early and late
# Macros and clock gates are left out. The spread is that of these latencies, not report_clock_skew's,
# which also counts clock gates as ends.
puts $summary ""
puts $summary "Clock latency at registers (ns): min, mean, max and spread"
foreach mode [dict keys $modes] {
  foreach corner $corners {
    set scene ${mode}_$corner
    set_scene $scene
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set times {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if { [get_property [get_property $pin instance] is_macro] } { continue }
        with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
        if { [regexp "\\($name \\^\\) r (\[0-9.eE+-\]+):(\[0-9.eE+-\]+)" $text -> early late] } {
          lappend times [expr { ($early + $late) / 2 }]
        }
      }
      if { [llength $times] == 0 } {
        puts $summary [format "  %-12s %-6s no registers timed" $scene $name]
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $summary [format "  %-12s %-6s %6d registers  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f" \
        $scene $name [llength $times] $low [expr { [::tcl::mathop::+ {*}$times] / [llength $times] }] $high \
        [expr { $high - $low }]]
    }
  }
}
close $summary
puts "eco: timing summary in $::env(ECO_SUMMARY)"
