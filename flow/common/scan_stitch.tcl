# Scan chains stitched by location

set stitch_block [ord::get_db_block]
set stitch_dbu [$stitch_block getDbUnitsPerMicron]

# Clock source port of a clock pin, through gates and buffers
proc stitch_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } { return "" }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] } { lappend inputs $pin }
    }
    set through [$inst findITerm CLK]
    if { $through eq "NULL" } {
      if { [llength $inputs] != 1 } { return "" }
      set through [lindex $inputs 0]
    }
    set net [$through getNet]
  }
  return ""
}

# Free chain ports: scan inputs that drive nothing, scan outputs held by a tie cell
proc stitch_bit { name } {
  regexp {\[(\d+)\]$} $name -> bit
  return $bit
}
set free_bits {}
foreach bterm [$stitch_block getBTerms] {
  if { ![string match {scan_in\[*\]} [$bterm getName]] } { continue }
  set net [$bterm getNet]
  if { $net ne "NULL" && [llength [$net getITerms]] > 0 } { continue }
  set bit [stitch_bit [$bterm getName]]
  set out [$stitch_block findBTerm "scan_out\[$bit\]"]
  if { $out eq "NULL" } { continue }
  set out_net [$out getNet]
  set tied 1
  if { $out_net ne "NULL" } {
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } { set tied 0 }
    }
  }
  if { $tied } { lappend free_bits $bit }
}
set free_bits [lsort -integer $free_bits]
if { [llength $free_bits] == 0 } {
  utl::error FLW 820 "Scan stitch: no free scan_in/scan_out pair."
}

# Scan flops by clock domain
# A synchronizer's first stage goes straight before its second, so no chain ends on it and its output
# reaches no other flop.
set units_by_domain [dict create]
set stage_two [dict create]
set flops {}
foreach inst [$stitch_block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } { continue }
  lappend flops $inst
  if { [regexp {^(.*)\.second_stage(\[\d+\])?(\$.*)?$} [$inst getName] -> scope index] } {
    dict set stage_two "$scope/$index" $inst
  }
}
set paired [dict create]
foreach inst $flops {
  if { [dict exists $paired [$inst getName]] } { continue }
  set members [list $inst]
  if { [regexp {^(.*)\.first_stage(\[\d+\])?(\$.*)?$} [$inst getName] -> scope index] } {
    if { [dict exists $stage_two "$scope/$index"] } {
      set second [dict get $stage_two "$scope/$index"]
      lappend members $second
      dict set paired [$second getName] 1
    }
  } elseif { [regexp {^(.*)\.second_stage(\[\d+\])?(\$.*)?$} [$inst getName] -> scope index] } {
    set first_name ""
    foreach other $flops {
      if { [regexp {^(.*)\.first_stage(\[\d+\])?(\$.*)?$} [$other getName] -> other_scope other_index] && \
           $other_scope eq $scope && $other_index eq $index } {
        set first_name [$other getName]
      }
    }
    if { $first_name ne "" } { continue }
  }
  set domain [stitch_clock_root [[lindex $members 0] findITerm CLK]]
  if { $domain eq "" } {
    utl::error FLW 821 "Scan stitch: no clock port found for [[lindex $members 0] getName]."
  }
  set x 0
  set y 0
  foreach member $members {
    set box [$member getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $members] }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $members] }]
  }
  dict lappend units_by_domain $domain [list $x $y $members]
}

# Chains per domain by flop count, at least one each
set domains [lsort [dict keys $units_by_domain]]
if { [llength $domains] > [llength $free_bits] } {
  utl::error FLW 822 "Scan stitch: [llength $domains] clock domains for [llength $free_bits] chains."
}
set total 0
foreach domain $domains {
  set count($domain) [llength [dict get $units_by_domain $domain]]
  set total [expr { $total + $count($domain) }]
  set share($domain) 1
}
for { set spare [expr { [llength $free_bits] - [llength $domains] }] } { $spare > 0 } { incr spare -1 } {
  set best ""
  foreach domain $domains {
    set load [expr { double($count($domain)) / $share($domain) }]
    if { $best eq "" || $load > $best_load } {
      set best $domain
      set best_load $load
    }
  }
  incr share($best)
}

# Serpentine order in bands across the die
set band [expr { 40.0 * $stitch_dbu }]
proc stitch_order { units band } {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr { int($y / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# Buffer beside a chain port
# The chain ports come after the flow's port buffering, so each gets its buffer here, kept from
# timing repair, which took one out where the port had slack.
proc stitch_port_buffer { bterm name input } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if { $input } {
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm X] connect $net
  }
  return $buffer
}

# Connect one chain
proc stitch_chain { bit units } {
  set block [ord::get_db_block]
  set in_buffer [stitch_port_buffer [$block findBTerm "scan_in\[$bit\]"] "scan_in_buffer_$bit" 1]
  set previous [[$in_buffer findITerm X] getNet]
  set length 0
  foreach unit $units {
    foreach member [lindex $unit 2] {
      [$member findITerm SCD] connect $previous
      set q [$member findITerm Q]
      set previous [$q getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain${bit}_[incr ::stitch_net_count]"]
        $q connect $previous
      }
      incr length
    }
  }
  set out [$block findBTerm "scan_out\[$bit\]"]
  set old [$out getNet]
  set buffer [stitch_port_buffer $out "scan_out_buffer_$bit" 0]
  [$buffer findITerm A] connect $previous
  $out disconnect
  $out connect [[$buffer findITerm X] getNet]
  $in_buffer setDoNotTouch 1
  $buffer setDoNotTouch 1
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [llength [$old getITerms]] == 1 } { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $old
  }
  return $length
}

set stitch_net_count 0
set chain_report {}
set next 0
foreach domain $domains {
  set ordered [stitch_order [dict get $units_by_domain $domain] $band]
  set pieces $share($domain)
  set per [expr { int(ceil(double([llength $ordered]) / $pieces)) }]
  for { set piece 0 } { $piece < $pieces } { incr piece } {
    set bit [lindex $free_bits $next]
    incr next
    set length [stitch_chain $bit [lrange $ordered [expr { $piece * $per }] [expr { ($piece + 1) * $per - 1 }]]]
    lappend chain_report [format "chain %2d  domain %-6s  flops %5d" $bit $domain $length]
  }
}

# Record the chains
set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set channel [open $report_file w]
puts $channel [join $chain_report "\n"]
close $channel
foreach line $chain_report { utl::info FLW 823 "Scan stitch: $line" }
