# Supply current density and VDDA drop of an IR run

# Count failures
set failures 0
proc fail { text } {
  puts "check_supply: FAIL $text"
  incr ::failures
}
proc report { text } {
  puts "check_supply: $text"
}
proc give_up { text } {
  fail $text
  puts "check_supply: $::failures failures"
  exit 1
}

# Targets of the analog supply
set analog_net VDDA
set analog_volts 1.2
set analog_drop_pct 2.0
set phy_master sd_link_tx

# Inputs: CHECK_IR (the run's ir folder), CHECK_LEFS (technology LEF first), CHECK_DEF, CHECK_NETS
set ir_folder $::env(CHECK_IR)
set nets [expr { [info exists ::env(CHECK_NETS)] ? $::env(CHECK_NETS) : "VDDA VDD VSS" }]
foreach net $nets {
  if { ![file readable $ir_folder/$net.current.csv] } { give_up "no $ir_folder/$net.current.csv" }
}
if { $analog_net in $nets && ![file readable $ir_folder/$analog_net.voltage.csv] } {
  give_up "no $ir_folder/$analog_net.voltage.csv"
}

# Current limits from the technology LEF
# Wires are rated in mA per um of width and cuts in mA per cut; a table or any other form stops the check.
set tech_lef [lindex $::env(CHECK_LEFS) 0]
set channel [open $tech_lef]
set layer_name ""
foreach line [split [read $channel] "\n"] {
  regsub {#.*$} $line "" line
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer_name $name
  } elseif { [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer_name } {
    set layer_name ""
  } elseif { [regexp {DCCURRENTDENSITY} $line] } {
    if { $layer_name eq "" || ![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*$} $line -> value] \
      || ![string is double -strict $value] } {
      give_up "cannot read the current limit in $tech_lef: [string trim $line]"
    }
    set limit($layer_name) $value
  }
}
close $channel
if { [array size limit] == 0 } { give_up "$tech_lef gives no DCCURRENTDENSITY" }
report "current limits of [array size limit] layers from $tech_lef"

# Layout from CHECK_LEFS and CHECK_DEF
if { ![file readable $::env(CHECK_DEF)] } { give_up "no $::env(CHECK_DEF)" }
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Shapes of one net, binned by layer and by a square of the bin size
set bin_size [expr { 10 * $dbu }]
proc add_shape { layer box kind } {
  set index [llength $::shapes]
  lappend ::shapes [list $layer {*}$box $kind]
  lassign $box x1 y1 x2 y2
  for { set bx [expr { ($x1 - 1) / $::bin_size }] } { $bx <= ($x2 + 1) / $::bin_size } { incr bx } {
    for { set by [expr { ($y1 - 1) / $::bin_size }] } { $by <= ($y2 + 1) / $::bin_size } { incr by } {
      lappend ::bins($layer,$bx,$by) $index
    }
  }
}
proc box_of { object } {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}
proc add_via { sbox } {
  set via [$sbox getBlockVia]
  if { $via eq "NULL" } { set via [$sbox getTechVia] }
  set cuts 0
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getType] ne "CUT" } { continue }
    set cut_layer [[$box getTechLayer] getName]
    incr cuts
  }
  if { $cuts > 0 } { add_shape $cut_layer [box_of $sbox] $cuts }
}
proc collect_shapes { net } {
  set ::shapes {}
  array unset ::bins
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        add_shape [[$box getTechLayer] getName] [box_of $box] wire
        continue
      }
      add_via $box
    }
  }
  # Pins count as wires, since the run feeds the net at its block pins and draws current at instance pins.
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { add_shape [[$box getTechLayer] getName] [box_of $box] wire }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } { add_shape [$layer getName] [box_of $rect] wire }
    }
  }
}

# Shapes of a layer that hold a point
proc shapes_at { layer x y } {
  set found {}
  set key $layer,[expr { $x / $::bin_size }],[expr { $y / $::bin_size }]
  if { ![info exists ::bins($key)] } { return {} }
  foreach index $::bins($key) {
    lassign [lindex $::shapes $index] -> x1 y1 x2 y2
    if { $x >= $x1 - 1 && $x <= $x2 + 1 && $y >= $y1 - 1 && $y <= $y2 + 1 } { lappend found $index }
  }
  return $found
}

# Shapes of a layer that meet a box
proc shapes_in { layer x1 y1 x2 y2 } {
  set found {}
  for { set bx [expr { ($x1 - 1) / $::bin_size }] } { $bx <= ($x2 + 1) / $::bin_size } { incr bx } {
    for { set by [expr { ($y1 - 1) / $::bin_size }] } { $by <= ($y2 + 1) / $::bin_size } { incr by } {
      if { ![info exists ::bins($layer,$bx,$by)] } { continue }
      foreach index $::bins($layer,$bx,$by) {
        lassign [lindex $::shapes $index] -> lx ly ux uy
        if { $lx <= $x2 + 1 && $ux >= $x1 - 1 && $ly <= $y2 + 1 && $uy >= $y1 - 1 } { lappend found $index }
      }
    }
  }
  return [lsort -unique -integer $found]
}

# Width that a shape offers to a current from one point to another
proc width_across { index dx dy } {
  lassign [lindex $::shapes $index] -> x1 y1 x2 y2
  if { $dx == 0 && $dy == 0 } { return [expr { min($x2 - $x1, $y2 - $y1) }] }
  return [expr { abs($dx) >= abs($dy) ? $y2 - $y1 : $x2 - $x1 }]
}

# Fields of a line of comma-separated values
package require csv
proc fields { line } {
  if { [string first "\"" $line] >= 0 } { return [csv::split $line] }
  return [split $line ,]
}

# Judge one segment or via against its limit
proc judge { name layer milliamperes allowed what x y } {
  set ratio [expr { $milliamperes / $allowed }]
  set text [format "%.3f mA in %s at (%.3f, %.3f), limit %.3f mA" $milliamperes $what \
    [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }] $allowed]
  if { ![info exists ::layer_worst($layer)] || $ratio > [lindex $::layer_worst($layer) 0] } {
    set ::layer_worst($layer) [list $ratio $text]
  }
  if { $ratio > 1.0 } {
    if { $::over < 10 } { fail "$name: $text" }
    incr ::over
  }
}

# Count with its noun
proc plural { count noun } {
  return [expr { $count == 1 ? "1 $noun" : "$count ${noun}s" }]
}

# Count a line that cannot be judged
proc unread { file number text } {
  if { $::unread < 5 } { fail "$file:$number: $text" }
  incr ::unread
}

# Judge the current density of one net
proc check_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    fail "$::env(CHECK_DEF) has no net $name"
    return
  }
  collect_shapes $net
  set file $::ir_folder/$name.current.csv
  report "$name: [llength $::shapes] shapes in the layout, reading $file"
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
  if { [string trim [lindex $lines 0]] ne $header } {
    fail "$file: the first line is not the expected header"
    return
  }

  set ::over 0
  set ::unread 0
  array unset ::layer_worst
  array unset via_current
  set wires 0
  set unplaced 0
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set row [fields [string trim $line]]
    if { [llength $row] != 7 } {
      unread $file $number "cannot read '$line'"
      continue
    }
    lassign $row layer0 x0 y0 layer1 x1 y1 amperes
    set numeric 1
    foreach value [list $x0 $y0 $x1 $y1 $amperes] {
      if { ![string is double -strict $value] } { set numeric 0 }
    }
    if { !$numeric } {
      unread $file $number "cannot read '$line'"
      continue
    }
    set unknown ""
    foreach layer [list $layer0 $layer1] {
      set tech_layer [$::tech findLayer $layer]
      if { $unknown eq "" && ($tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING") } { set unknown $layer }
    }
    if { $unknown ne "" } {
      unread $file $number "unknown routing layer '$unknown'"
      continue
    }
    set x0 [expr { round($x0 * $::dbu) }]
    set y0 [expr { round($y0 * $::dbu) }]
    set x1 [expr { round($x1 * $::dbu) }]
    set y1 [expr { round($y1 * $::dbu) }]
    set milliamperes [expr { abs($amperes) * 1000.0 }]

    # Limit of a wire: its width times the layer's rating
    if { $layer0 eq $layer1 } {
      set layer $layer0
      if { ![info exists ::limit($layer)] } {
        unread $file $number "$layer has no current limit in the technology LEF"
        continue
      }
      set dx [expr { $x1 - $x0 }]
      set dy [expr { $y1 - $y0 }]
      set ends [shapes_at $layer $x0 $y0]
      set other [shapes_at $layer $x1 $y1]
      set width -1
      foreach index $ends {
        if { $index in $other } { set width [expr { max($width, [width_across $index $dx $dy]) }] }
      }
      # A segment that crosses from one shape into another takes the narrower side.
      if { $width < 0 && [llength $ends] > 0 && [llength $other] > 0 } {
        set sides {}
        foreach group [list $ends $other] {
          set side 0
          foreach index $group { set side [expr { max($side, [width_across $index $dx $dy]) }] }
          lappend sides $side
        }
        set width [tcl::mathfunc::min {*}$sides]
      }
      if { $width <= 0 } {
        if { $unplaced < 5 } { fail "$file:$number: no $layer shape of $name holds the segment '$line'" }
        incr unplaced
        continue
      }
      set allowed [expr { $::limit($layer) * double($width) / $::dbu }]
      judge $name $layer $milliamperes $allowed [format "%s %.2f um wide" $layer [expr { double($width) / $::dbu }]] $x0 $y0
      incr wires
      continue
    }

    # Via between adjacent layers
    # The solver joins a via to the nearest nodes of its two layers, which may lie off the via's
    # outline; failing an outline that holds an end, the via is one that meets the box of the two ends.
    set lower [$::tech findLayer $layer0]
    set upper [$::tech findLayer $layer1]
    if { [$lower getRoutingLevel] > [$upper getRoutingLevel] } {
      lassign [list $upper $lower] lower upper
    }
    set cut [$lower getUpperLayer]
    if { $cut eq "NULL" || [$cut getUpperLayer] ne $upper } {
      unread $file $number "'$line' joins layers that no single cut layer separates"
      continue
    }
    set layer [$cut getName]
    if { ![info exists ::limit($layer)] } {
      unread $file $number "$layer has no current limit in the technology LEF"
      continue
    }
    set ends [shapes_at $layer $x0 $y0]
    set other [shapes_at $layer $x1 $y1]
    set both {}
    foreach index $ends {
      if { $index in $other } { lappend both $index }
    }
    if { [llength $both] == 0 } { set both [lsort -unique [concat $ends $other]] }
    if { [llength $both] == 0 } {
      set both [shapes_in $layer [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
    }
    if { [llength $both] == 0 } {
      if { $unplaced < 5 } { fail "$file:$number: no $layer via of $name stands at '$line'" }
      incr unplaced
      continue
    }
    # Where vias overlap, the current is charged to the one with the fewest cuts.
    set via [lindex [lsort -integer -index 5 [lmap index $both { list {*}[lindex $::shapes $index] $index }]] 0 end]
    if { [info exists via_current($via)] } {
      set via_current($via) [expr { $via_current($via) + $milliamperes }]
    } else {
      set via_current($via) $milliamperes
    }
  }

  # Limit of a via: its cuts times the cut layer's rating
  # The currents of all lines that end at one via are added, which can only overstate its current.
  foreach via [array names via_current] {
    lassign [lindex $::shapes $via] layer x1 y1 x2 y2 cuts
    judge $name $layer $via_current($via) [expr { $::limit($layer) * $cuts }] "$layer, $cuts cuts" \
      [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]
  }
  set vias [array size via_current]

  # Summary of the net
  set worst_ratio -1.0
  foreach layer [lsort [array names ::layer_worst]] {
    lassign $::layer_worst($layer) ratio text
    report [format "%s %-10s worst %.3f of the limit: %s" $name $layer $ratio $text]
    if { $ratio > $worst_ratio } {
      set worst_ratio $ratio
      set worst_text $text
    }
  }
  if { $::unread > 0 } { fail "$name: [plural $::unread line] of $file not read" }
  if { $unplaced > 0 } { fail "$name: [plural $unplaced segment] on no shape of the layout" }
  if { $wires + $vias == 0 } {
    fail "$name: $file holds no segment"
  } elseif { $::over > 0 } {
    fail [format "%s: %d of %d wire segments and vias judged are over the current limit, worst %.3f of it" \
      $name $::over [expr { $wires + $vias }] $worst_ratio]
  } elseif { $::unread == 0 && $unplaced == 0 } {
    report [format "pass %s: %d wire segments and %d vias within the current limit, worst %.3f of it (%s)" \
      $name $wires $vias $worst_ratio $worst_text]
  }
}

foreach net $nets { check_net $net }

# Analog supply's drop at the PHY pins
# The sign-off's ir check holds the worst drop on each net to its own limit. This one is the
# specification's figure from the block pin to the PHY's pins, held to 2% of the 1.2 V supply.
proc read_drop { file } {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if { [string trim [lindex $lines 0]] ne "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    fail "$file: the first line is not the expected header"
    return
  }
  set phys {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $::phy_master } { lappend phys [$inst getName] }
  }
  if { [llength $phys] == 0 } {
    fail "$::env(CHECK_DEF) has no $::phy_master instance"
    return
  }
  set lowest ""
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set row [fields [string trim $line]]
    if { [llength $row] != 6 || ![string is double -strict [lindex $row 5]] } {
      fail "$file:$number: cannot read '$line'"
      continue
    }
    lassign $row instance terminal layer x y volts
    if { $volts > $::analog_volts + 1e-6 } {
      fail "$file:$number: $volts V at $instance lies above the $::analog_volts V supply"
    }
    if { [string map {\\ {}} $instance] in $phys && $terminal eq $::analog_net } {
      if { $lowest eq "" || $volts < [lindex $lowest 0] } { set lowest [list $volts $instance $x $y] }
    }
  }
  if { $lowest eq "" } {
    fail "$file gives no voltage at the $::analog_net pins of $phys"
    return
  }
  lassign $lowest volts instance x y
  set drop [expr { $::analog_volts - $volts }]
  set drop_pct [expr { 100.0 * $drop / $::analog_volts }]
  set text [format "%s drop %.2f mV (%.3f%% of %.1f V) at %s (%s, %s), limit %.0f mV (%.0f%%)" \
    $::analog_net [expr { 1000.0 * $drop }] $drop_pct $::analog_volts $instance $x $y \
    [expr { 10.0 * $::analog_volts * $::analog_drop_pct }] $::analog_drop_pct]
  if { $drop_pct > $::analog_drop_pct } {
    report [format "MISS supply_vdda_drop %.3f" $drop_pct]
    fail $text
  } else {
    report "pass $text"
  }
}

if { $analog_net in $nets } {
  read_drop $ir_folder/$analog_net.voltage.csv
} else {
  report "$analog_net is not among the nets ($nets), so its drop is not read"
}

if { $failures > 0 } {
  report "$failures failures"
  exit 1
}
report "all checks pass"
