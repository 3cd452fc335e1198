# Timing ECO on the routed layout

# Extract a DEF in OpenROAD
# The ECO below calls this for each layout that it times, so that it sees the parasitics that sign-off
# sees. The router's own extraction reads about 4% more wire capacitance (9% on short nets), which took
# 0.09 ns of setup slack off the lane.
if { [info exists ::env(ECO_EXTRACT_DEF)] } {
  foreach lef $::env(ECO_LEFS) { read_lef $lef }
  read_def $::env(ECO_EXTRACT_DEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}

set eco_script [file normalize [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
set eco_dir $::env(ECO_DIR)
set work_dir $eco_dir/work_[pid]
file mkdir $work_dir
set started [clock seconds]

# Liberty of each corner
# The SRAM views give their output capacitance limit as 6.4e-14, a value in farads in libraries
# counted in pF, which would read as no load at all. Such limits are read from a copy in pF.
proc liberty_copy { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set fixed ""
  set changed 0
  set pattern {max_capacitance\s*:\s*"?([0-9.]+[eE]-[0-9]+)"?\s*;}
  while { [regexp -indices $pattern $text match value] } {
    set number [string range $text {*}$value]
    append fixed [string range $text 0 [expr { [lindex $match 0] - 1 }]]
    if { $number < 1e-9 } {
      append fixed "max_capacitance : [format %g [expr { $number * 1e12 }]] ;"
      incr changed
    } else {
      append fixed [string range $text {*}$match]
    }
    set text [string range $text [expr { [lindex $match 1] + 1 }] end]
  }
  if { $changed == 0 } { return $file }
  set copy $::work_dir/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $fixed$text
  close $channel
  puts "eco: [file tail $file]: $changed capacitance limits read in pF"
  return $copy
}

set corners $::env(CORNERS)
set corner_libs {}
foreach corner $corners {
  set files [lmap file $::env([string toupper $corner]_LIB_FILES) { liberty_copy $file }]
  dict set corner_libs $corner $files
  foreach file $files { read_liberty $file }
}

# Routed layout
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
if { ![design_is_routed] } {
  error "eco: $::env(ECO_SOURCE) is not routed"
}

# Modes and corners as timing scenes
# Setup counts at the slow corner, hold at every corner.
set modes $::env(ECO_MODES)
set cap_scale $::env(ECO_CAP_SCALE)
set setup_corners {slow}
foreach mode [dict keys $modes] {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
}

# Parasitics of each corner, then each mode's constraints
# The corners take the extraction with its capacitance scaled as sign-off's maximum and minimum RC.
# The constraints are read again on them, so that the port budgets find the mean clock arrival.
proc extract { } {
  set def $::work_dir/extract.def
  set raw $::work_dir/extracted.spef
  file delete $raw
  write_def $def
  set ::env(ECO_EXTRACT_DEF) $def
  set ::env(ECO_EXTRACT_SPEF) $raw
  set ::env(ECO_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) [env_var_or_empty ADDITIONAL_LEFS]]
  exec $::env(ECO_EXTRACTOR) -no_splash -exit $::eco_script > $::work_dir/extract.log 2>@1
  unset ::env(ECO_EXTRACT_DEF)
  if { ![file exists $raw] } {
    error "eco: extraction wrote no SPEF, see $::work_dir/extract.log"
  }

  set channel [open $raw]
  set header ""
  while { [gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line] } {
    append header $line\n
  }
  set body [expr { [tell $channel] - [string length $line] - 1 }]
  close $channel
  foreach corner $::corners {
    set spef $::work_dir/$corner.spef
    set input [open $raw]
    seek $input $body
    set output [open $spef w]
    puts -nonewline $output [regsub -line {^\*C_UNIT .*$} $header "*C_UNIT [dict get $::cap_scale $corner] PF"]
    fcopy $input $output
    close $input
    close $output
    foreach mode [dict keys $::modes] {
      read_spef -corner ${mode}_$corner $spef
    }
  }

  set ::clock_tree_built 1
  dict for {mode sdc} $::modes {
    read_sdc -mode $mode $sdc
  }
}

# Constant ports of each mode
# The router's timer leaves unchecked the slew and load of nets that case analysis holds constant,
# which sign-off's timer checks. Scan enable is held in both modes, so its tree would go unseen: limits
# are counted and repaired with the case analysis of the ports lifted.
proc case_ports { } {
  set held {}
  foreach mode [dict keys $::modes] {
    set_mode $mode
    foreach port [all_inputs] {
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if { $value in {0 1} } {
        dict lappend held $mode [list [get_name $port] $value]
      }
    }
  }
  return $held
}

proc lift_case { held } {
  dict for {mode ports} $held {
    set_mode $mode
    foreach item $ports { unset_case_analysis [get_ports [lindex $item 0]] }
  }
}

proc hold_case { held } {
  dict for {mode ports} $held {
    set_mode $mode
    foreach item $ports { set_case_analysis [lindex $item 1] [get_ports [lindex $item 0]] }
  }
}

# Failing ends of each scene and the broken limits
proc failing { side scene } {
  llength [find_timing_paths -path_delay $side -scenes $scene -slack_max -1e-6 \
    -group_path_count 1000000 -endpoint_path_count 1]
}

proc measure { } {
  set state {}
  foreach mode [dict keys $::modes] {
    foreach corner $::corners {
      set scene ${mode}_$corner
      dict set state $scene setup_wns [worst_slack -max -scene $scene]
      dict set state $scene setup_tns [total_negative_slack -max -scene $scene]
      dict set state $scene setup_ends [expr { $corner in $::setup_corners ? [failing max $scene] : 0 }]
      dict set state $scene hold_wns [worst_slack -min -scene $scene]
      dict set state $scene hold_tns [total_negative_slack -min -scene $scene]
      dict set state $scene hold_ends [failing min $scene]
    }
  }
  set held [case_ports]
  lift_case $held
  dict set state limits slew [sta::max_slew_violation_count]
  dict set state limits capacitance [sta::max_capacitance_violation_count]
  dict set state limits fanout [sta::max_fanout_violation_count]
  hold_case $held
  return $state
}

proc total { state key } {
  set sum 0
  dict for {scene values} $state {
    if { $scene ne "limits" } { incr sum [dict get $values $key] }
  }
  return $sum
}

proc limit_count { state } {
  ::tcl::mathop::+ {*}[dict values [dict get $state limits]]
}

proc worst { state key } {
  tcl::mathfunc::min {*}[lmap scene [dict keys $state] {
    expr { $scene eq "limits" ? 1e30 : [dict get $state $scene $key] }
  }]
}

proc state_lines { state } {
  set lines {}
  dict for {scene values} $state {
    if { $scene eq "limits" } { continue }
    dict with values {
      lappend lines [format "  %-12s setup %7.3f ns  TNS %8.3f  ends %4d    hold %7.3f ns  TNS %8.3f  ends %4d" \
        $scene $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends]
    }
  }
  dict with state limits {
    lappend lines "  limits       slew $slew  capacitance $capacitance  fanout $fanout"
  }
  return $lines
}

extract
set state [measure]
puts "eco: $design on [file tail $::env(ECO_SOURCE)], extracted and timed in [expr { [clock seconds] - $started }] s"
foreach line [state_lines $state] { puts "eco: $line" }

# Timing summary of a layout that another run repaired
if { [env_var_equals ECO_TIME_ONLY 1] } {
  source $::env(PROJECT_FLOW)/common/eco_summary.tcl
  file delete -force $work_dir
  exit 0
}

set report [open $eco_dir/eco.rpt w]
proc note { text } {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}
note "$design: ECO on $::env(ECO_SOURCE)"
note "modes [dict keys $modes], corners $corners, setup at $setup_corners, hold at every corner"
note ""
note "before"
foreach line [state_lines $state] { note $line }

# Nothing to fix
set violations [expr { [total $state setup_ends] + [total $state hold_ends] + [limit_count $state] }]
if { $violations == 0 } {
  note ""
  note [format "%s: nothing to fix (worst setup %+.3f ns, worst hold %+.3f ns, no limit broken), the routed layout stands" \
    $design [worst $state setup_wns] [worst $state hold_wns]]
  close $report
  set channel [open $eco_dir/status w]
  puts $channel unchanged
  close $channel
  source $::env(PROJECT_FLOW)/common/eco_summary.tcl
  file delete -force $work_dir
  exit 0
}

# Instances with master, place and nets, to find what a repair changed
proc snapshot { } {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] } { continue }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $cells
}

# Differences of two snapshots: added, removed, resized, moved and rewired cells, and their nets
proc changes { old new } {
  set found [dict create added {} removed {} resized {} moved {} rewired {} nets {}]
  dict for {name now} $new {
    lassign $now master place orient pins
    if { ![dict exists $old $name] } {
      dict lappend found added [list $name $master]
    } else {
      lassign [dict get $old $name] old_master old_place old_orient old_pins
      if { $master ne $old_master } {
        dict lappend found resized [list $name $old_master $master]
      } elseif { $place ne $old_place || $orient ne $old_orient } {
        dict lappend found moved $name
      } elseif { $pins eq $old_pins } {
        continue
      } else {
        dict lappend found rewired $name
      }
      foreach {pin net} $old_pins { dict set found nets $net 1 }
    }
    foreach {pin net} $pins { dict set found nets $net 1 }
  }
  dict for {name was} $old {
    if { [dict exists $new $name] } { continue }
    dict lappend found removed [list $name [lindex $was 0]]
    foreach {pin net} [lindex $was 3] { dict set found nets $net 1 }
  }
  return $found
}

# Buffer each block output over its capacitance limit beside its pin
# repair_design leaves the nets of blocks alone, and a lane output that the ECO gave new loads read
# 0.31 pF against its view's 0.30 pF after three rounds.
set ::block_buffers 0
proc buffer_block_outputs { } {
  sta::with_output_to_variable text { report_check_types -max_capacitance -violators }
  set block [ord::get_db_block]
  foreach {line name} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set parts [split $name /]
    if { [llength $parts] != 2 } { continue }
    set inst [$block findInst [lindex $parts 0]]
    if { $inst eq "NULL" || ![[$inst getMaster] isBlock] } { continue }
    set iterm [$inst findITerm [lindex $parts 1]]
    if { $iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    set box [$iterm getBBox]
    # The block and the start cells are dont_touch, so the buffer goes in by hand, each load freed for the move
    set net [$iterm getNet]
    incr ::block_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_block_buffer_$::block_buffers]
    set buffered [odb::dbNet_create $block eco_block_buffer_net_$::block_buffers]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach load [$net getITerms] {
      if { $load ne $iterm && [$load isInputSignal] } {
        set load_inst [$load getInst]
        set held [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $load disconnect
        $load connect $buffered
        $load_inst setDoNotTouch $held
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $net setDoNotTouch $net_held
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    note "  $name over its capacitance limit, buffered beside its pin"
  }
}

# Repair settings
set rounds $::env(ECO_ROUNDS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set footprint [expr { [env_var_equals MATCH_CELL_FOOTPRINT 1] ? "-match_cell_footprint" : "" }]
set design_args $footprint
append_env_var design_args CAP_MARGIN -cap_margin 1
append_env_var design_args SLEW_MARGIN -slew_margin 1
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
source_env_var_if_exists FASTROUTE_TCL
source_step_tcl PRE GLOBAL_ROUTE

set input [snapshot]
set best_round 0
set best_violations $violations
set best_state $state
set rerouted_total 0

for { set round 1 } { $round <= $rounds } { incr round } {
  set round_started [clock seconds]
  set rounds_run $round
  note ""
  note "round $round"

  # Repair on the extracted parasitics
  set old [snapshot]
  remove_fillers
  global_route -start_incremental
  if { [limit_count $state] > 0 } {
    set held [case_ports]
    lift_case $held
    repair_design {*}$design_args
    buffer_block_outputs
    hold_case $held
  }
  if { [total $state setup_ends] > 0 } {
    repair_timing -setup -setup_margin $setup_margin {*}$footprint
  }
  if { [total $state hold_ends] > 0 } {
    repair_timing -hold -hold_margin $hold_margin {*}$footprint
  }

  # Legalize only the new and resized cells
  set repaired [changes $old [snapshot]]
  set movable [dict create]
  foreach item [dict get $repaired added] { dict set movable [lindex $item 0] 1 }
  foreach item [dict get $repaired resized] { dict set movable [lindex $item 0] 1 }
  foreach name [dict get $repaired moved] { dict set movable $name 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" } { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  # Route the nets whose pins changed or moved
  set edit [changes $old [snapshot]]
  set rerouted 0
  foreach name [dict keys [dict get $edit nets]] {
    set net [$block findNet $name]
    if { $net eq "NULL" } { continue }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  incr rerouted_total $rerouted
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/route_drc_$round.rpt -verbose 1 {*}$route_args
  set antenna_rounds 0
  set antenna_released {}
  while { [check_antennas -report_file $eco_dir/antenna_$round.rpt] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    # Free a held net that breaks the rule for the repair, since the router moved its wires
    set antenna_file [open $eco_dir/antenna_$round.rpt]
    foreach line [split [read $antenna_file] "\n"] {
      if { [regexp {^Net: (\S+)} $line -> name] } {
        set net [[ord::get_db_block] findNet $name]
        if { $net ne "NULL" && [$net isDoNotTouch] } {
          $net setDoNotTouch 0
          lappend antenna_released $net
        }
      }
    }
    close $antenna_file
    repair_antennas
    detailed_route -output_drc $eco_dir/route_drc_$round.rpt -verbose 1 {*}$route_args
    incr antenna_rounds
  }
  foreach net $antenna_released { $net setDoNotTouch 1 }
  if { [llength $antenna_released] > 0 } {
    puts "eco:   [llength $antenna_released] held nets freed for the antenna repair"
  }
  set route_faults [detailed_route_num_drvs]

  # Go on from the wires where a call stops short of a clean route
  set route_calls 1
  while { $route_faults > 0 && $route_calls < 3 } {
    detailed_route -output_drc $eco_dir/route_drc_$round.rpt -verbose 1 {*}$route_args
    set route_faults [detailed_route_num_drvs]
    incr route_calls
    puts "eco:   router call $route_calls leaves $route_faults violations"
  }
  set antennas [check_antennas]
  if { ![design_is_routed] } {
    error "eco: round $round left nets unrouted"
  }

  # Fill the rows and join the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set round_db $work_dir/round_$round.odb
  write_db $round_db

  # Count the changes
  note [format "  cells added %d, removed %d, resized %d, moved %d, rewired %d; nets rerouted %d" \
    [llength [dict get $edit added]] [llength [dict get $edit removed]] [llength [dict get $edit resized]] \
    [llength [dict get $edit moved]] [llength [dict get $edit rewired]] $rerouted]
  note "  router: $route_faults violations, $antennas antenna violations, $antenna_rounds antenna repairs"

  # Time the round
  extract
  set state [measure]
  foreach line [state_lines $state] { note $line }
  set violations [expr { [total $state setup_ends] + [total $state hold_ends] + [limit_count $state] \
    + $route_faults + $antennas }]
  note "  $violations violations left, round took [expr { [clock seconds] - $round_started }] s"
  if { $violations < $best_violations || ($violations == $best_violations && \
      [worst $state setup_wns] + [worst $state hold_wns] > [worst $best_state setup_wns] + [worst $best_state hold_wns]) } {
    set best_round $round
    set best_violations $violations
    set best_state $state
    set best_changes [changes $input [snapshot]]
    set best_rerouted $rerouted_total
  }
  if { $violations == 0 } { break }
  if { $best_round != $round } {
    note "  no better than round $best_round, which is kept"
    break
  }
}

# Keep the best round
if { $best_round == 0 } {
  note ""
  note "no round improved on the routed layout, which stands"
  close $report
  error "eco: $design has $best_violations violations and no round improved on them"
}
file copy -force $work_dir/round_$best_round.odb $::env(ECO_RESULT)
note ""
note "kept round $best_round as $::env(ECO_RESULT)"
note [format "changes to the routed layout: cells added %d, removed %d, resized %d, moved %d, rewired %d; nets rerouted %d" \
  [llength [dict get $best_changes added]] [llength [dict get $best_changes removed]] \
  [llength [dict get $best_changes resized]] [llength [dict get $best_changes moved]] \
  [llength [dict get $best_changes rewired]] $best_rerouted]
note "after"
foreach line [state_lines $best_state] { note $line }

# Every changed cell by name
set listing [open $eco_dir/eco_cells.txt w]
foreach item [lsort -index 0 [dict get $best_changes added]] {
  puts $listing "added [join $item]"
}
foreach item [lsort -index 0 [dict get $best_changes removed]] {
  puts $listing "removed [join $item]"
}
foreach item [lsort -index 0 [dict get $best_changes resized]] {
  puts $listing "resized [join $item]"
}
foreach name [lsort [dict get $best_changes moved]] {
  puts $listing "moved $name"
}
foreach name [lsort [dict get $best_changes rewired]] {
  puts $listing "rewired $name"
}
close $listing

set channel [open $eco_dir/status w]
puts $channel changed
close $channel
file delete -force $work_dir
set minutes [format %.1f [expr { ([clock seconds] - $started) / 60.0 }]]
if { $best_violations > 0 } {
  # List the drivers over their limits in the last round's layout
  set held [case_ports]
  lift_case $held
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  hold_case $held
  note "$design: $best_violations violations left, round $best_round of $rounds_run kept ($minutes min)"
  close $report
  exit 1
}
note "$design: every violation repaired, round $best_round of $rounds_run kept ($minutes min)"
close $report
