# Functional ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
set eco_dir $::env(ECO_DIR)
set started [clock seconds]

# Layout netlist for the cone comparison
# Each line is a master with its pins, an instance with its place and nets, or a port.
if { [env_var_equals ECO_FUNCTION_STEP dump] } {
  read_db $::env(ECO_SOURCE)
  set block [ord::get_db_block]
  set channel [open $eco_dir/layout.txt w]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set pins {}
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in {POWER GROUND} } { continue }
        lappend pins [$mterm getName] [$mterm getIoType]
      }
      puts $channel "M [$master getName] [$master getType] [join $pins]"
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] } { continue }
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    puts $channel [format "I %s %s %s %d %d %d %s" [$inst getName] [$master getName] [$inst getPlacementStatus] \
      [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] [$inst isDoNotTouch] \
      [join $pins]]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
    puts $channel "B [$bterm getName] [$bterm getIoType] [$net getName]"
  }
  close $channel
  puts "eco_function: layout netlist in $eco_dir/layout.txt ([expr { [clock seconds] - $started }] s)"
  exit 0
}

# Routed layout and the edits derived from the cones
read_db $::env(ECO_SOURCE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if { ![design_is_routed] } {
  error "eco_function: $::env(ECO_SOURCE) is not routed"
}
set report [open $eco_dir/eco_function.rpt w]
proc note { text } {
  puts "eco_function: $text"
  puts $::report $text
  flush $::report
}
note "$design: functional ECO on $::env(ECO_SOURCE)"
note "edits from $::env(ECO_PLAN)"

# Instances with master, place and nets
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

proc must { object what } {
  if { $object eq "NULL" || $object eq "" } { error "eco_function: no $what" }
  return $object
}

proc attach { inst_name pin net_name } {
  set inst [must [$::block findInst $inst_name] "instance $inst_name"]
  set iterm [must [$inst findITerm $pin] "pin $pin of $inst_name"]
  set net [must [$::block findNet $net_name] "net $net_name"]
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect $net
}

# Chain successor of a net: the scan input or chain port buffer that it reaches, through the buffers
# and inverters that repair put on the chain. The successor's own pin is returned, since the cells on
# the way may drive logic too.
proc scan_load { net depth } {
  if { $net eq "NULL" || $depth > 16 } { return "" }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SCD" && [string match sg13g2_sdf* $master] } { return [list $iterm $load] }
    if { $pin eq "A" && [string match scan_out_buffer_* [$load getName]] } { return [list $iterm end] }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf_|dlygate|inv_)} $master] } {
      set output [$load findITerm [expr { [string match sg13g2_inv_* $master] ? "Y" : "X" }]]
      set found [scan_load [$output getNet] [expr { $depth + 1 }]]
      if { $found ne "" } { return $found }
    }
  }
  return ""
}

proc chain_next { inst } {
  return [lindex [scan_load [[$inst findITerm Q] getNet] 0] 0]
}

set start [snapshot]
remove_fillers
source_env_var_if_exists FASTROUTE_TCL
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Cells, nets and connections of the plan
set new_cells {}
set new_flops {}
set removed_flops {}
set rewired 0
set clock_leaves [dict create]
set scan_domains [dict create]
set flop_domain [dict create]
set eco_ends [dict create]
set channel [open $::env(ECO_PLAN)]
while { [gets $channel line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } { continue }
  set fields [lrange $line 0 end]
  set rest [lrange $fields 1 end]
  switch [lindex $fields 0] {
    cell - flop {
      lassign $rest name master
      set inst [odb::dbInst_create $block [must [$db findMaster $master] "master $master"] $name]
      must $inst "new instance $name"
      lappend new_cells $name
      if { [lindex $fields 0] eq "flop" } { lappend new_flops $name }
    }
    net {
      must [odb::dbNet_create $block [lindex $rest 0]] "new net [lindex $rest 0]"
    }
    conn {
      attach {*}$rest
    }
    rewire {
      attach {*}$rest
      dict set eco_ends [lindex $rest 0] 1
      incr rewired
    }
    moved {
      incr rewired
    }
    port {
      lassign $rest port_name net_name
      set port_net [[must [$block findBTerm $port_name] "port $port_name"] getNet]
      set driver [$port_net getFirstOutput]
      if { $driver ne "NULL" && [string match port_buffer_* [[$driver getInst] getName]] } {
        attach [[$driver getInst] getName] A $net_name
      } else {
        if { $driver ne "NULL" } { $driver disconnect }
        set name eco_port_[regsub -all {[^A-Za-z0-9_]} $port_name _]
        odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name
        lappend new_cells $name
        attach $name A $net_name
        attach $name X [$port_net getName]
      }
      incr rewired
    }
    clock {
      dict set clock_leaves [lindex $rest 0] [list [lindex $rest 1] [lrange $rest 2 end]]
      dict set flop_domain [lindex $rest 0] [lindex $rest 1]
    }
    remove {
      lappend removed_flops [lindex $rest 0]
    }
    scanflop {
      dict lappend scan_domains [lindex $rest 1] [lindex $rest 0]
    }
    default {
      error "eco_function: unknown edit $line"
    }
  }
}
close $channel
note "plan: [llength $new_cells] new cells, [llength $new_flops] of them registers, $rewired endpoints moved, [llength $removed_flops] registers to remove"

# Remove the registers that the patch drops, closing their chains
foreach name $removed_flops {
  set inst [must [$block findInst $name] "register $name"]
  set next [chain_next $inst]
  set scan_in [$inst findITerm SCD]
  if { $next ne "" && $scan_in ne "NULL" && [$scan_in getNet] ne "NULL" } {
    set previous [$scan_in getNet]
    $next disconnect
    $next connect $previous
  }
  set q_net [[$inst findITerm Q] getNet]
  if { $q_net ne "NULL" && [llength [$q_net getITerms]] > 1 } {
    note "register $name still drives [expr { [llength [$q_net getITerms]] - 1 }] pins, which the sweep must free"
  }
}

# Sweep cells that drive nothing, until none is left
# Physical cells, port and chain buffers (dont_touch) stay. A removed register goes with the sweep.
proc drives_nothing { inst } {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    incr outputs
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    if { [llength [$net getBTerms]] > 0 } { return 0 }
    foreach other [$net getITerms] {
      if { $other eq $iterm } { continue }
      if { [[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL" } { continue }
      return 0
    }
  }
  return [expr { $outputs > 0 }]
}

set removed_names [dict create]
foreach name $removed_flops { dict set removed_names $name 1 }
proc sweep { } {
  set swept 0
  set dropped_diodes 0
  while { 1 } {
    set dead {}
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if { [$master isFiller] || [$master isBlock] || ![string match CORE* [$master getType]] } { continue }
      if { [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP CORE_SPACER} || [$inst isDoNotTouch] } { continue }
      # Keep the spares, which drive nothing until a later change uses them
      if { [string match spare_* [$inst getName]] } { continue }
      if { [drives_nothing $inst] } { lappend dead $inst }
    }
    if { [llength $dead] == 0 } { break }
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } { lappend nets $net }
      }
      odb::dbInst_destroy $inst
      incr swept
      foreach net $nets {
        if { [llength [$net getBTerms]] > 0 } { continue }
        set pins [$net getITerms]
        set live 0
        foreach iterm $pins {
          if { [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } { set live 1 }
        }
        if { $live } { continue }
        foreach iterm $pins { $iterm disconnect; incr dropped_diodes }
        odb::dbNet_destroy $net
      }
    }
  }
  return [list $swept $dropped_diodes]
}
lassign [sweep] swept dropped_diodes
foreach name $removed_flops {
  if { [$block findInst $name] ne "NULL" } { error "eco_function: removed register $name still drives logic" }
}
note "sweep: $swept cells that drove nothing removed, $dropped_diodes diodes left on no net"

# First places, drawn to the PHY register
# A new cell that feeds a u_phy_path register goes to the centroid of the placed cells at both ends of
# its paths through the new logic: the u_phy_path registers that it feeds and the start cells that
# drive its inputs. The ceilings and the minimum thus start at the PHY register band, and only the
# CODE_LIMIT write data and read-back, which have a whole cycle, cross to the register block. Every
# other new cell takes the mean of the placed cells that it joins.
proc pin_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set new_cell [dict create]
foreach name $new_cells { dict set new_cell $name 1 }
proc is_register { inst } {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}
proc data_pin { iterm } {
  return [expr { [[$iterm getMTerm] getName] ni {CLK SCD SCE RESET_B} && [$iterm getNet] ne "NULL" }]
}

# u_phy_path registers in the fan-out of a cell, through new logic
proc phy_sinks { inst } {
  set name [$inst getName]
  if { [dict exists $::phy_sinks_of $name] } { return [dict get $::phy_sinks_of $name] }
  dict set ::phy_sinks_of $name {}
  set found [dict create]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    foreach load [[$iterm getNet] getITerms] {
      if { ![$load isInputSignal] || ![data_pin $load] } { continue }
      set other [$load getInst]
      set other_name [$other getName]
      if { [dict exists $::new_cell $other_name] } {
        if { [is_register $other] } { continue }
        foreach sink [phy_sinks $other] { dict set found $sink 1 }
      } elseif { [is_register $other] && [string match u_phy_path.* $other_name] } {
        dict set found $other_name 1
      }
    }
  }
  dict set ::phy_sinks_of $name [dict keys $found]
  return [dict keys $found]
}

# Start cells that drive the inputs of a cell, through new logic
proc start_sources { inst } {
  set name [$inst getName]
  if { [dict exists $::start_sources_of $name] } { return [dict get $::start_sources_of $name] }
  dict set ::start_sources_of $name {}
  set found [dict create]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || ![data_pin $iterm] } { continue }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } { continue }
    set other [$driver getInst]
    set other_name [$other getName]
    if { [dict exists $::new_cell $other_name] } {
      if { [is_register $other] } { continue }
      foreach source [start_sources $other] { dict set found $source 1 }
    } elseif { [[$other getMaster] getType] eq "CORE" } {
      dict set found $other_name 1
    }
  }
  dict set ::start_sources_of $name [dict keys $found]
  return [dict keys $found]
}

set phy_sinks_of [dict create]
set start_sources_of [dict create]
set placed [dict create]
set drawn 0
foreach name $new_cells {
  set inst [$block findInst $name]
  set sinks [phy_sinks $inst]
  if { [llength $sinks] == 0 } { continue }
  set ends $sinks
  if { ![is_register $inst] } {
    set ends [lsort -unique [concat $sinks [start_sources $inst]]]
  }
  set xs {}
  set ys {}
  foreach end $ends {
    set box [[$block findInst $end] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { round([::tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([::tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set placed $name [list $x $y]
  incr drawn
}
note "places: $drawn of [llength $new_cells] new cells drawn to the u_phy_path registers that they feed"

for { set pass 0 } { $pass < 6 } { incr pass } {
  foreach name $new_cells {
    if { [dict exists $placed $name] } { continue }
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {SIGNAL} } { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } { continue }
        set neighbour_name [$neighbour getName]
        if { [dict exists $new_cell $neighbour_name] && ![dict exists $placed $neighbour_name] } { continue }
        lassign [pin_center $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if { [llength $xs] == 0 } { continue }
    set x [expr { round([::tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([::tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name [list $x $y]
  }
}
foreach name $new_cells {
  if { ![dict exists $placed $name] } { error "eco_function: $name joins no placed cell" }
}

# Spread and legalize only the new cells
# Every start cell is locked, so the placer moves the new ones alone, from their first places into
# free sites. The rows at the PHY register are full and their tracks crowded, so a low target density
# and the placer's routability pass push the new cells out into the emptier rows beside the PHY.
proc lock_start_cells { } {
  set ::locked {}
  set ::locked_places {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [dict exists $::new_cell [$inst getName]] } { continue }
    if { [[$inst getMaster] isFiller] } { continue }
    $inst setPlacementStatus LOCKED
    lappend ::locked $inst
    lappend ::locked_places [$inst getLocation]
  }
}
proc unlock_start_cells { } {
  foreach inst $::locked place $::locked_places {
    if { [$inst getLocation] ne $place } { error "eco_function: locked [$inst getName] moved" }
    $inst setPlacementStatus PLACED
  }
}
lock_start_cells
global_placement -incremental -density $::env(ECO_FUNCTION_DENSITY)
detailed_placement
unlock_start_cells
set shifts {}
dict for {name place} $placed {
  set location [[$block findInst $name] getLocation]
  lappend shifts [expr { (abs([lindex $location 0] - [lindex $place 0]) + abs([lindex $location 1] - [lindex $place 1])) / double($dbu) }]
  dict set placed $name $location
}
note [format "spread: new cells %.1f um from their first places on average, %.1f um at most" \
  [expr { [::tcl::mathop::+ {*}$shifts] / [llength $shifts] }] [tcl::mathfunc::max {*}$shifts]]

# Clock of each new register: a leaf net of its clock that passes within reach and has room under the
# fanout limit, else a new leaf buffer on the parent net of the nearest leaf
# The reach is measured to the nearest pin of the leaf, since a long branch on a leaf slows its edge at
# every sink and costs the scan paths between them hold. Later registers may share a new leaf.
set fanout_limit 8
set clock_reach [expr { 30 * $dbu }]
proc clock_loads { net } {
  set count 0
  foreach iterm [$net getITerms] { if { [$iterm isInputSignal] } { incr count } }
  return $count
}
proc net_distance { net x y } {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $nearest eq "" || $distance < $nearest } { set nearest $distance }
  }
  return $nearest
}
set clock_report {}
set clock_buffers 0
set new_leaves [dict create]
foreach flop $new_flops {
  lassign [dict get $clock_leaves $flop] domain leaves
  set inst [$block findInst $flop]
  lassign [dict get $placed $flop] x y
  set best ""
  set nearest ""
  foreach name [concat $leaves [dict get [dict merge [dict create $domain {}] $new_leaves] $domain]] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } { continue }
    set distance [net_distance $net $x $y]
    if { $distance eq "" } { continue }
    if { $nearest eq "" || $distance < [lindex $nearest 1] } { set nearest [list $net $distance] }
    if { [clock_loads $net] < $fanout_limit && ($best eq "" || $distance < [lindex $best 1]) } {
      set best [list $net $distance]
    }
  }
  if { $best eq "" || [lindex $best 1] > $clock_reach } {
    # Take the parent of the nearest leaf whose parent has room and drives only buffers, since a flop
    # joined to a leaf 200 to 330 um away broke the clock slew limit at sign-off (run eco-spares-2)
    set candidates {}
    foreach name [concat $leaves [dict get [dict merge [dict create $domain {}] $new_leaves] $domain]] {
      set net [$block findNet $name]
      if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } { continue }
      set distance [net_distance $net $x $y]
      if { $distance ne "" } { lappend candidates [list $distance $net] }
    }
    set parent_ok 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      set leaf [lindex $candidate 1]
      set leaf_driver [[$leaf getFirstOutput] getInst]
      set parent [[$leaf_driver findITerm A] getNet]
      if { $parent eq "NULL" || [clock_loads $parent] >= $fanout_limit } { continue }
      set parent_ok 1
      foreach iterm [$parent getITerms] {
        if { [$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] } { set parent_ok 0 }
      }
      if { $parent_ok } { break }
    }
    if { $parent_ok } {
      set name eco_clock_buffer_[incr clock_buffers]
      set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend new_cells $name
      dict set placed $name [list $x $y]
      dict lappend new_leaves $domain ${name}_net
      set best [list $net 0]
    } elseif { $best eq "" } {
      set best $nearest
      note "clock: $flop joins [[lindex $nearest 0] getName] over the fanout limit"
    } else {
      note [format "clock: %s joins %s %.0f um away" $flop [[lindex $best 0] getName] [expr { [lindex $best 1] / double($dbu) }]]
    }
  }
  set net [lindex $best 0]
  [$inst findITerm CLK] connect $net
  lappend clock_report [list $flop $domain [$net getName]]
}
note "clock: [llength $new_flops] registers joined to leaf nets, $clock_buffers leaf buffers added"

# Chains: each new register goes in after the nearest scan flop of its clock
# A synchroniser's first stage keeps its second stage as its only successor, and a free spare flop is on
# no chain.
set scan_report {}
foreach flop $new_flops {
  set domain [dict get $flop_domain $flop]
  lassign [dict get $placed $flop] x y
  set best ""
  foreach name [dict get $scan_domains $domain] {
    if { [string match *first_stage* $name] || [string match spare_* $name] || [dict exists $removed_names $name] } { continue }
    set other [$block findInst $name]
    if { $other eq "NULL" } { continue }
    set location [$other getLocation]
    set distance [expr { abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } { set best [list $other $distance] }
  }
  set previous [lindex [must $best "scan flop of $domain for $flop"] 0]
  set next [must [chain_next $previous] "chain successor of [$previous getName]"]
  set inst [$block findInst $flop]
  [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  lappend scan_report [list $flop [$previous getName]]
  dict lappend scan_domains $domain $flop
}
lassign [sweep] swept_chain dropped_chain
note "chains: [llength $new_flops] registers inserted, $swept_chain chain buffers that drove nothing removed"

# Legalize the clock buffers
foreach name $new_cells { dict set new_cell $name 1 }
lock_start_cells
detailed_placement
unlock_start_cells

# Timing of the new logic before routing, on placement parasitics at the slow corner
# The SRAM views give their capacitance limits in farads in libraries counted in pF; such values are
# read in pF from a copy.
foreach file $::env(SLOW_LIB_FILES) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {max_capacitance\s*:\s*"?([0-9.]+[eE]-[0-9]+)"?\s*;}
  set matches [regexp -all -inline $pattern $text]
  set fixed $text
  foreach {match value} $matches {
    if { $value < 1e-9 } {
      set fixed [string map [list $match "max_capacitance : [format %g [expr { $value * 1e12 }]] ;"] $fixed]
    }
  }
  if { $fixed ne $text } {
    set file $eco_dir/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $fixed
    close $channel
  }
  read_liberty $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_REPAIR_SDC)
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set design_args {}
append_env_var design_args CAP_MARGIN -cap_margin 1
append_env_var design_args SLEW_MARGIN -slew_margin 1

# Worst setup slack at the ECO's endpoints: the new registers and the endpoints that took new cones
proc eco_setup { } {
  set worst 1e30
  set worst_path ""
  set failing 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 2.0] {
    if { [catch { [sta::sta_to_db_inst [[$path pin] instance]] getName } name] } { continue }
    if { ![dict exists $::eco_ends $name] } { continue }
    set slack [expr { [$path slack] * 1e9 }]
    if { $slack < 0 } { incr failing }
    if { $slack < $worst } {
      set worst $slack
      set worst_path [$path pin]
    }
  }
  return [list $worst $failing $worst_path]
}
foreach name $new_flops { dict set eco_ends $name 1 }

# Hold every start cell, and every net that the ECO left alone, so that repair here and after routing
# changes only the new logic and its nets and no start cell moves. The scan nets stay free: the chains
# through the new registers and the new clock loads move the shift paths' hold and the lanes' scan port
# budgets, and the buffer chains between the scan ports and the lanes run through the rows of the
# new logic.
set touched [dict get [changes $start [snapshot]] nets]
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } { dict set touched [$net getName] 1 }
  }
}
proc buffer_output { inst } {
  if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } { return "NULL" }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return "NULL"
}
# Scan nets: every net into a scan input, and the buffer chains between the scan ports and the lanes
proc scan_pin { iterm } {
  set pin [[$iterm getMTerm] getName]
  return [expr { $pin eq "SCD" || ([[[$iterm getInst] getMaster] isBlock] && [string match scan_* $pin]) }]
}
# Antenna diodes on a net are no loads; with them counted, the chain nets that end on a lane's scan input,
# each with its diode, were no chain nets and went unheld.
proc scan_only { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } { continue }
    if { [$iterm isInputSignal] && ![scan_pin $iterm] && [buffer_output [$iterm getInst]] eq "NULL" } { return 0 }
  }
  return 1
}
set scan_nets [dict create]
set queue {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL} } { continue }
  foreach iterm [$net getITerms] {
    if { [scan_pin $iterm] } { dict set scan_nets [$net getName] 1 }
    if { [scan_pin $iterm] && [[[$iterm getInst] getMaster] isBlock] } { lappend queue $net }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_* [$bterm getName]] } { lappend queue $net }
  }
}
set chain_nets [dict create]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  if { [dict exists $chain_nets [$net getName]] || ![scan_only $net] } { continue }
  dict set chain_nets [$net getName] 1
  dict set scan_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [buffer_output $inst]
    if { $output eq "NULL" } { continue }
    if { [$iterm isInputSignal] } {
      lappend queue $output
    } elseif { [[$inst findITerm A] getNet] ne "NULL" } {
      lappend queue [[$inst findITerm A] getNet]
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] || [dict exists $new_cell [$inst getName]] || [[$inst getMaster] isFiller] } { continue }
  lappend held_insts $inst
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] || [dict exists $touched [$net getName]] || [$net getSigType] ni {SIGNAL} } { continue }
  # The chains between the scan ports and the lanes stay held: freed, they got a buf_1 from the repair after
  # routing on the route to u_lane1/scan_in[2], which left that lane input's budget 0.756 ns short
  if { [dict exists $scan_nets [$net getName]] && ![dict exists $chain_nets [$net getName]] } { continue }
  lappend held_nets $net
}
proc hold_start { value } {
  foreach inst $::held_insts { $inst setDoNotTouch $value }
  foreach net $::held_nets { $net setDoNotTouch $value }
}
note "held: [llength $held_insts] start cells and [llength $held_nets] nets; free: [dict size $touched] nets of the ECO, [dict size $scan_nets] scan nets"

# Repair the new logic with margin, legalized after each pass
# The margin covers the wires that routing adds to the placement estimate.
# The start cells stay locked as well, since repair nudges even held neighbours to seat a buffer.
hold_start 1
lock_start_cells
set margin $::env(ECO_FUNCTION_SETUP_MARGIN)
for { set pass 1 } { $pass <= 2 } { incr pass } {
  estimate_parasitics -placement
  repair_design {*}$design_args
  lassign [eco_setup] worst failing
  note [format "pass %d before repair: ECO setup %.3f ns, %d endpoints failing, design %.3f ns" \
    $pass $worst $failing [worst_slack -max]]
  repair_timing -setup -setup_margin $margin -skip_last_gasp
  detailed_placement
  estimate_parasitics -placement
  lassign [eco_setup] worst failing worst_pin
  note [format "pass %d after repair and legalization: ECO setup %.3f ns, %d endpoints failing" $pass $worst $failing]
}
if { $worst_pin ne "" } {
  report_checks -to $worst_pin -fields {cap slew fanout} -digits 3 > $eco_dir/placed_worst.rpt
}
hold_start 0
unlock_start_cells
check_placement

# Route the nets whose pins changed or moved
set edit [changes $start [snapshot]]
set rerouted 0
foreach name [dict keys [dict get $edit nets]] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  incr rerouted
}
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Hold the old wiring as fixed metal while the ECO's nets are routed
# The router otherwise moves unchanged wires to make way: 4,812 nets were rerouted in run eco-spares-2,
# among them the 1.4 mm scan input route to u_lane1/scan_in[2], which went from Metal5 to 253 um of
# Metal3 beside new wires and left the lane's scan input budget 0.039 ns short, and a lane input net that
# came out with an antenna ratio of 594. Nets whose wiring comes within ECO_FUNCTION_FREE um of a pin of
# the ECO's nets stay free to give way, but for the scan port chains; so do, on later calls, the nets of
# violations and those round a pin that has no way in. The wires are ordinary again once routed.
set free_distance [expr { round($::env(ECO_FUNCTION_FREE) * [$block getDbUnitsPerMicron]) }]
set tile [expr { 20 * [$block getDbUnitsPerMicron] }]
set pin_tiles [dict create]
proc tile_add { tiles box tile } {
  lassign $box x0 y0 x1 y1
  for { set i [expr { $x0 / $tile }] } { $i <= $x1 / $tile } { incr i } {
    for { set j [expr { $y0 / $tile }] } { $j <= $y1 / $tile } { incr j } {
      dict lappend tiles $i,$j $box
    }
  }
  return $tiles
}
foreach name [dict keys [dict get $edit nets]] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } { continue }
    set box [$iterm getBBox]
    set pin_tiles [tile_add $pin_tiles [list [expr { [$box xMin] - $free_distance }] [expr { [$box yMin] - $free_distance }] \
      [expr { [$box xMax] + $free_distance }] [expr { [$box yMax] + $free_distance }]] $tile]
  }
}
proc net_boxes { net } {
  set boxes {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } { lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
  return $boxes
}
proc near_tiles { boxes tiles tile } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for { set i [expr { $x0 / $tile }] } { $i <= $x1 / $tile } { incr i } {
      for { set j [expr { $y0 / $tile }] } { $j <= $y1 / $tile } { incr j } {
        if { ![dict exists $tiles $i,$j] } { continue }
        foreach area [dict get $tiles $i,$j] {
          lassign $area a0 b0 a1 b1
          if { $x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0 } { return 1 }
        }
      }
    }
  }
  return 0
}
set fixed_nets [dict create]
set free_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL" } { continue }
  if { [dict exists [dict get $edit nets] [$net getName]] } { continue }
  if { ![dict exists $chain_nets [$net getName]] && [near_tiles [net_boxes $net] $pin_tiles $tile] } {
    incr free_nets
    continue
  }
  $net setWireType FIXED
  dict set fixed_nets [$net getName] 1
}
note "routing: [dict size $fixed_nets] unchanged nets held as fixed metal; $free_nets within $::env(ECO_FUNCTION_FREE) um of the ECO's pins free to give way"
proc free_fixed { names } {
  set freed 0
  foreach name $names {
    if { ![dict exists $::fixed_nets $name] } { continue }
    [$::block findNet $name] setWireType ROUTED
    dict unset ::fixed_nets $name
    incr freed
  }
  return $freed
}
# Free the fixed nets of the violations in the router's report
proc free_violations { report } {
  set channel [open $report]
  set text [read $channel]
  close $channel
  # The report escapes the brackets of bus bits
  return [free_fixed [lmap source [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]] { string map {\\ {}} [string range $source 4 end] }]]
}
# Route, freeing the fixed nets round pins that have no way in
proc route_call { args } {
  for { set try 1 } { 1 } { incr try } {
    set output ""
    if { ![catch { tee -variable output [list detailed_route -output_drc $::eco_dir/route_drc.rpt -verbose 1 {*}$args] } message] } {
      return
    }
    set shut [regexp -all -inline {No access point for ([^ ]+)/([A-Za-z0-9_]+)} $output]
    if { [llength $shut] == 0 || $try > 4 } { error $message }
    set areas [dict create]
    foreach {match inst_name pin_name} $shut {
      set box [[[$::block findInst $inst_name] findITerm $pin_name] getBBox]
      set reach [expr { $::free_distance * ($try + 1) }]
      set areas [tile_add $areas [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
        [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]] $::tile]
    }
    set names {}
    foreach name [dict keys $::fixed_nets] {
      if { [near_tiles [net_boxes [$::block findNet $name]] $areas $::tile] } { lappend names $name }
    }
    set freed [free_fixed $names]
    note "router: no way into [lmap {m i p} $shut { string cat $i/$p }], $freed fixed nets round them freed"
    if { $freed == 0 } { error $message }
  }
}

global_route -end_incremental
route_call {*}$route_args
set antenna_rounds 0
while { [check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  route_call {*}$route_args
  incr antenna_rounds
}
set route_faults [detailed_route_num_drvs]

# Go on from the wires where a call stops short of a clean route
set route_rounds 1
while { $route_faults > 0 && $route_rounds < 4 } {
  set freed [free_violations $eco_dir/route_drc.rpt]
  route_call {*}$route_args
  set route_faults [detailed_route_num_drvs]
  incr route_rounds
  note "router: round $route_rounds, $freed fixed nets of the violations freed, leaves $route_faults violations"
}
set antennas [check_antennas]
if { ![design_is_routed] } {
  error "eco_function: nets left unrouted"
}
note "routing: [dict size $fixed_nets] unchanged nets stayed fixed"
# The chains between the scan ports and the lanes stay fixed metal through the repair after routing as
# well, whose router re-laid the 1.46 mm route to u_lane1/scan_in[2] with 446 um of Metal3 (0.018 ns over
# that input's budget); the others are ordinary wiring again.
set chains_fixed 0
foreach name [dict keys $fixed_nets] {
  if { [dict exists $chain_nets $name] } { incr chains_fixed; continue }
  [$block findNet $name] setWireType ROUTED
}
note "routing: $chains_fixed nets of the scan port chains stay fixed"

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Chains traced from their scan inputs, with the domains of the base report
set chain_lines {}
set channel [open $::env(ECO_CHAIN_REPORT)]
set chain_total 0
set chain_of [dict create]
while { [gets $channel line] >= 0 } {
  if { ![regexp {^chain\s+(\d+)\s+domain\s+(\S+)\s+flops\s+(\d+)} $line -> bit domain length] } { continue }
  set net [[must [$block findInst scan_in_buffer_$bit] "scan_in_buffer_$bit"] findITerm X]
  set net [$net getNet]
  set count 0
  set seen [dict create]
  while { 1 } {
    set step [lindex [scan_load $net 0] 1]
    if { $step eq "" } { error "eco_function: chain $bit breaks at net [$net getName] after $count flops" }
    if { $step eq "end" } { break }
    if { [dict exists $seen [$step getName]] } { error "eco_function: chain $bit loops at [$step getName]" }
    dict set seen [$step getName] 1
    dict set chain_of [$step getName] $bit
    incr count
    set net [[$step findITerm Q] getNet]
  }
  lappend chain_lines [format "chain %2d  domain %-6s  flops %5d" $bit $domain $count]
  note "chain $bit ($domain): $length flops before, $count after"
  incr chain_total $count
}
close $channel
set top_flops 0
set free_spare_flops 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } { continue }
  # Count free spare flops apart: their scan enable stays on a spare tie net
  set enable [[$inst findITerm SCE] getNet]
  if { [string match spare_* [$inst getName]] && $enable ne "NULL" && [string match spare_*_lo_* [$enable getName]] } {
    incr free_spare_flops
    continue
  }
  incr top_flops
}
note "scan: $free_spare_flops free spare flops counted apart"
if { $chain_total != $top_flops } {
  error "eco_function: $chain_total of $top_flops scan flops on the chains"
}
set channel [open $eco_dir/scan_chains.txt w]
puts $channel [join $chain_lines "\n"]
close $channel

# Write the layout, held as above for the timing repair that follows
hold_start 1
write_db $::env(ECO_OUTPUT)
set edit [changes $start [snapshot]]
note [format "changes: cells added %d, removed %d, resized %d, moved %d, rewired %d; nets rerouted %d" \
  [llength [dict get $edit added]] [llength [dict get $edit removed]] [llength [dict get $edit resized]] \
  [llength [dict get $edit moved]] [llength [dict get $edit rewired]] $rerouted]
note "router: $route_faults violations, $antennas antenna violations, $antenna_rounds antenna repairs"
note "every one of $top_flops scan flops is on a chain"
foreach item $clock_report {
  lassign $item flop domain net
  set previous [lindex [lsearch -exact -index 0 -inline $scan_report $flop] 1]
  note "new register $flop: clock $domain on $net, chain [dict get $chain_of $flop] after $previous"
}
set listing [open $eco_dir/eco_function_cells.txt w]
foreach kind {added removed resized} {
  foreach item [lsort -index 0 [dict get $edit $kind]] { puts $listing "$kind [join $item]" }
}
foreach kind {moved rewired} {
  foreach name [lsort [dict get $edit $kind]] { puts $listing "$kind $name" }
}
close $listing
note "$design: functional ECO written in [expr { [clock seconds] - $started }] s"
close $report
if { $route_faults > 0 || $antennas > 0 } {
  error "eco_function: $route_faults routing and $antennas antenna violations left"
}
