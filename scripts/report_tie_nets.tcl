# Tied edge inputs of the lanes, and routing in the side margins

foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
if { ![file readable $::env(REPORT_DEF)] } {
  puts "report_tie_nets: FAIL no $::env(REPORT_DEF)"
  exit 1
}
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail { text } {
  puts "report_tie_nets: FAIL $text"
  incr ::failures
}

# Side margins: between the die edge and the core, over the die's height
set die [$block getDieArea]
set core [$block getCoreArea]
set margins [list \
  west [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
  east [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]]]

# Wire length of a rectangle along its longer side, inside a box or not
proc rect_length { x1 y1 x2 y2 } {
  set dx [expr { $x2 - $x1 }]
  set dy [expr { $y2 - $y1 }]
  if { $dx <= 0 || $dy <= 0 } { return 0 }
  return [expr { abs($dx - $dy) }]
}
proc clipped_length { rect box } {
  lassign $rect x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  return [rect_length [expr { max($x1, $bx1) }] [expr { max($y1, $by1) }] \
    [expr { min($x2, $bx2) }] [expr { min($y2, $by2) }]]
}

# Routed segments of a net as {layer x1 y1 x2 y2}, vias left out
proc net_segments { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } { return {} }
  set segments {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } { continue }
      lappend segments [list [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}
proc net_length { net } {
  set total 0
  foreach segment [net_segments $net] {
    set total [expr { $total + [rect_length {*}[lrange $segment 1 end]] }]
  }
  return [expr { double($total) / $::dbu }]
}

# Trace each lane edge input back through buffers and inverters to its source
# A tied pin ends on sg13g2_tielo or sg13g2_tiehi; a link ends on a neighbour lane's output.
set tied_pins 0
set link_pins 0
set open_pins 0
set tied_values [dict create 0 0 1 0]
set tie_nets [dict create]
set tie_cells [dict create]
set buffers [dict create]
foreach lane [$block getInsts] {
  if { [[$lane getMaster] getName] ne "oac_lane" } { continue }
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(west|east)_in_} $pin] } { continue }
    set net [$iterm getNet]
    set path_nets {}
    set inverted 0
    set source ""
    while { 1 } {
      if { $net eq "NULL" } { set source open; break }
      lappend path_nets $net
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } { set source open; break }
      set master [[$driver getInst] getMaster]
      set master_name [$master getName]
      if { $master_name eq "sg13g2_tielo" || $master_name eq "sg13g2_tiehi" } {
        set source [$driver getInst]
        set value [expr { ($master_name eq "sg13g2_tiehi") ^ $inverted }]
        break
      }
      if { [regexp {^sg13g2_(buf|inv)_} $master_name -> kind] } {
        if { $kind eq "inv" } { set inverted [expr { !$inverted }] }
        dict set buffers [[$driver getInst] getName] 1
        set net [[[$driver getInst] findITerm A] getNet]
        continue
      }
      set source link
      break
    }
    if { $source eq "open" } {
      incr open_pins
      fail "[$lane getName]/$pin is driven by nothing"
    } elseif { $source eq "link" } {
      incr link_pins
    } else {
      incr tied_pins
      dict incr tied_values $value
      dict set tie_cells [$source getName] [[$source getMaster] getName]
      foreach path_net $path_nets { dict set tie_nets [$path_net getName] 1 }
      if { [info exists ::env(REPORT_TIE_VALUE)] && $value != $::env(REPORT_TIE_VALUE) } {
        fail "[$lane getName]/$pin is tied to $value, not $::env(REPORT_TIE_VALUE)"
      }
    }
  }
}
puts [format "report_tie_nets: lane edge inputs: %d tied (%d to 0, %d to 1), %d links, %d open" \
  $tied_pins [dict get $tied_values 0] [dict get $tied_values 1] $link_pins $open_pins]
if { $tied_pins == 0 } {
  fail "no tied lane edge input found"
}

# Length, loads and diodes of each tie net
set longest 0
set longest_name ""
set total 0
set max_fanout 0
set diodes 0
set lines {}
foreach name [dict keys $tie_nets] {
  set net [$block findNet $name]
  set length [net_length $net]
  set fanout 0
  set lanes {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set master_name [[[$iterm getInst] getMaster] getName]
    if { $master_name eq "sg13g2_antennanp" } {
      incr diodes
      continue
    }
    incr fanout
    if { $master_name eq "oac_lane" } { lappend lanes [[$iterm getInst] getName] }
  }
  set total [expr { $total + $length }]
  set max_fanout [expr { max($max_fanout, $fanout) }]
  if { $length > $longest } {
    set longest $length
    set longest_name $name
  }
  lappend lines [list $name $length $fanout [lsort -unique $lanes] [[[$net getFirstOutput] getInst] getMaster]]
}
set tie_masters [dict create]
dict for { cell master } $tie_cells { dict incr tie_masters $master }
puts [format "report_tie_nets: tie nets: %d, tie cells: %d (%s), buffers between: %d, top diodes on them: %d" \
  [dict size $tie_nets] [dict size $tie_cells] [join [lmap {m c} $tie_masters { list $c $m }] {, }] \
  [dict size $buffers] $diodes]
puts [format "report_tie_nets: longest tie net: %.2f um (%s), total %.2f um, most loads on one net: %d" \
  $longest $longest_name $total $max_fanout]
foreach line [lrange [lsort -index 1 -real -decreasing $lines] 0 4] {
  lassign $line name length fanout lanes master
  puts [format "report_tie_nets:   %-28s %9.2f um  %2d loads  %s  driver %s" $name $length $fanout $lanes [$master getName]]
}
if { $max_fanout > 8 } {
  fail "a tie net drives $max_fanout loads, over the fanout limit of 8"
}
if { [info exists ::env(REPORT_TIE_LIMIT)] && $longest > $::env(REPORT_TIE_LIMIT) } {
  fail [format "longest tie net %.2f um is over %s um" $longest $::env(REPORT_TIE_LIMIT)]
}

# Signal routing in the side margins, each layer's length and its share of the tracks
set tech [ord::get_db_tech]
set use [dict create]
proc add_use { side layer kind length } {
  set before 0
  if { [dict exists $::use $side $layer $kind] } { set before [dict get $::use $side $layer $kind] }
  dict set ::use $side $layer $kind [expr { $before + $length }]
}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } { continue }
  set tied [dict exists $tie_nets [$net getName]]
  foreach segment [net_segments $net] {
    set layer [lindex $segment 0]
    foreach { side box } $margins {
      set length [clipped_length [lrange $segment 1 end] $box]
      if { $length == 0 } { continue }
      add_use $side $layer all $length
      if { $tied } { add_use $side $layer tied $length }
    }
  }
}
foreach { side box } $margins {
  lassign $box x1 y1 x2 y2
  set area [expr { double($x2 - $x1) * ($y2 - $y1) }]
  puts [format "report_tie_nets: %s margin %.2f um wide" $side [expr { double($x2 - $x1) / $dbu }]]
  set side_total 0
  foreach layer { Metal2 Metal3 Metal4 Metal5 TopMetal1 } {
    set all [expr { [dict exists $use $side $layer all] ? [dict get $use $side $layer all] : 0 }]
    set tied [expr { [dict exists $use $side $layer tied] ? [dict get $use $side $layer tied] : 0 }]
    set pitch [[$tech findLayer $layer] getPitch]
    set side_total [expr { $side_total + $all }]
    puts [format "report_tie_nets:   %-9s %10.2f um, tie nets %10.2f um, tracks used %5.2f%%" \
      $layer [expr { double($all) / $dbu }] [expr { double($tied) / $dbu }] [expr { 100.0 * $all * $pitch / $area }]]
  }
  puts [format "report_tie_nets:   all layers %8.2f um" [expr { double($side_total) / $dbu }]]
}

if { $failures > 0 } {
  puts "report_tie_nets: $failures failures"
  exit 1
}
puts "report_tie_nets: done"
