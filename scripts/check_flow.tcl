# Flow checks on a placed level

# Count failures
set failures 0
proc fail { text } {
  puts "check_flow: FAIL $text"
  incr ::failures
}
proc pass { text } {
  puts "check_flow: pass $text"
}

# Design from CHECK_LEFS (technology LEF first), CHECK_LIBS and CHECK_DEF
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count queries in the constraints that find nothing
# Every query of an SDC file goes through these wrappers while it is read; -quiet ones count too,
# because a constraint whose objects are missing constrains nothing.
set empty_queries {}
foreach query { get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins } {
  rename ::$query ::checked_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if { [llength $found] == 0 } { lappend ::empty_queries "QUERY $args" }
    return $found
  }]
}
# Constraints of CHECK_SDCS, read from the repository's root
foreach sdc $::env(CHECK_SDCS) {
  read_sdc $sdc
}
foreach query { get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins } {
  rename ::$query {}
  rename ::checked_$query ::$query
}
if { [llength $empty_queries] > 0 } {
  foreach query $empty_queries { fail "constraint matches nothing: $query" }
} else {
  pass "every constraint query matches"
}

# Unconstrained endpoints
set report [file join [file dirname $::env(CHECK_DEF)] check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set text [read $channel]
close $channel
# Ports in CHECK_ANALOG_PORTS leave a black box untimed by its own view and are counted apart
set analog_patterns {}
if { [info exists ::env(CHECK_ANALOG_PORTS)] } { set analog_patterns $::env(CHECK_ANALOG_PORTS) }
set unconstrained 0
set analog 0
set heading ""
foreach line [split $text "\n"] {
  if { [regexp {^Warning: There (is|are) (\d+) (unconstrained endpoints?|unclocked register)} $line -> verb count kind] } {
    set heading $kind
    continue
  }
  if { $heading eq "" || ![regexp {^\s+(\S+)} $line -> name] } { continue }
  set listed 0
  foreach pattern $analog_patterns {
    if { $heading ne "unclocked register" && [string match $pattern $name] } { set listed 1 }
  }
  if { $listed } {
    incr analog
  } else {
    incr unconstrained
    fail "$heading: $name"
  }
}
if { $analog > 0 } { puts "check_flow: note $analog analog ports left untimed, as CHECK_ANALOG_PORTS lists" }
if { $unconstrained == 0 } { pass "no unconstrained endpoint or unclocked register" }

# Macros: placed, fixed, inside the die, on the grid, apart, and turned as the LEF allows
set die [$block getDieArea]
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if { $status ni { FIRM LOCKED COVER } } { fail "macro $name is $status, not fixed" }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if { $grid > 0 && ($x % $grid != 0 || $y % $grid != 0) } { fail "macro $name is off the manufacturing grid" }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set turned [expr { $orient in { R90 R270 MXR90 MYR90 } }]
  set mirrored [expr { $orient in { MX MY R180 MXR90 MYR90 } }]
  if { $turned && ![$master getSymmetryR90] } { fail "macro $name is turned $orient, which its LEF does not allow" }
  if { $mirrored && !([$master getSymmetryX] && [$master getSymmetryY]) && $orient ne "MX" && $orient ne "MY" } {
    fail "macro $name is $orient, which its LEF does not allow"
  }
  if { $orient eq "MX" && ![$master getSymmetryX] } { fail "macro $name is MX, which its LEF does not allow" }
  if { $orient eq "MY" && ![$master getSymmetryY] } { fail "macro $name is MY, which its LEF does not allow" }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
pass "[llength $macros] macros checked"

# Supplies: every supply pin on a net, every supply net a connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
      if { $open_pins < 10 } { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      incr open_pins
    }
  }
}
if { $open_pins == 0 } { pass "every supply pin is on a net" } else { fail "$open_pins supply pins unconnected" }
# Before legalization the cells sit off the rails, so only the grid and the macros are traced.
set grid_args {}
if { [info exists ::env(CHECK_LEGAL)] && !$::env(CHECK_LEGAL) } { set grid_args -floorplanning }
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } { continue }
  if { [catch { check_power_grid -net [$net getName] {*}$grid_args } result] || $result == 0 } {
    fail "supply [$net getName] does not pass check_power_grid"
  } else {
    pass "supply [$net getName] passes check_power_grid"
  }
}

if { $failures > 0 } {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: all checks pass"
