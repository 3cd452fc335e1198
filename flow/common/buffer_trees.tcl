# Buffer trees on wide nets

set ::tree_block [ord::get_db_block]
set ::tree_fanout 8
set ::tree_min_loads 64
set ::tree_leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::tree_node_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::tree_count 0

# Centre of an instance pin
proc tree_pin_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Split loads into groups of at most the fanout, cutting across the longer side
proc tree_groups { loads } {
  if { [llength $loads] <= $::tree_fanout } { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [tree_groups [lrange $sorted 0 [expr { $half - 1 }]]] [tree_groups [lrange $sorted $half end]]]
}

# One level: a buffer for each group, returned as the loads of the level above
proc tree_level { name loads master } {
  set parents {}
  foreach group [tree_groups $loads] {
    incr ::tree_count
    set buffer [odb::dbInst_create $::tree_block $master "${name}_tree_$::tree_count"]
    set net [odb::dbNet_create $::tree_block "${name}_tree_net_$::tree_count"]
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      set x [expr { $x + $load_x }]
      set y [expr { $y + $load_y }]
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    lappend parents [list [$buffer findITerm A] $x $y]
  }
  return $parents
}

# Loads behind the buffers and inverter pairs that placement put on a net, by polarity, and those cells
proc tree_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] }]
}

proc tree_leaves { net inverted } {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [tree_repeater $inst] } {
      lappend cells $inst
      set polarity [expr { [string match sg13g2_inv_* [[$inst getMaster] getName]] ? !$inverted : $inverted }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lassign [tree_leaves [$output getNet] $polarity] inner_loads inner_cells
          lappend loads {*}$inner_loads
          lappend cells {*}$inner_cells
        }
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $loads $cells]
}

# Wide scan enable and reset nets, from their roots
# Logic nets are left to timing repair, which buffers them by their slack.
set wide_nets {}
foreach net [$::tree_block getNets] {
  if { [$net getSigType] ne "SIGNAL" } { continue }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [tree_repeater [$driver getInst]] } { continue }
  lassign [tree_leaves $net 0] loads cells
  set control 0
  foreach load $loads {
    if { [[[lindex $load 0] getMTerm] getName] in { SCE RESET_B } } { incr control }
  }
  if { $control > $::tree_min_loads } { lappend wide_nets [list $net $loads $cells] }
}

# Take out the old repeaters
# Repair strings buffers along a net with thousands of loads, which delays its far end by 25 stages.
foreach entry $wide_nets {
  foreach cell [lindex $entry 2] {
    set outputs {}
    foreach iterm [$cell getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { lappend outputs [$iterm getNet] }
      $iterm disconnect
    }
    odb::dbInst_destroy $cell
    foreach output $outputs {
      if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } { odb::dbNet_destroy $output }
    }
  }
}

# One tree from a net to its loads, built from the loads up
proc tree_build { net name loads } {
  set loads [tree_level $name $loads $::tree_leaf_master]
  set levels 1
  while { [llength $loads] > $::tree_fanout } {
    set loads [tree_level $name $loads $::tree_node_master]
    incr levels
  }
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  return $levels
}

# Build each tree, with one inverter ahead of the loads that placement had inverted
foreach entry $wide_nets {
  lassign $entry net loads
  set old_nets [dict create]
  set direct {}
  set inverted {}
  foreach load $loads {
    lassign $load iterm polarity
    set old [$iterm getNet]
    if { $old ne "NULL" && $old ne $net } { dict set old_nets [$old getName] $old }
    $iterm disconnect
    set point [concat [list $iterm] [tree_pin_point $iterm]]
    if { $polarity } { lappend inverted $point } else { lappend direct $point }
  }
  foreach old [dict values $old_nets] {
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } { odb::dbNet_destroy $old }
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  set before $::tree_count
  set levels [tree_build $net $name $direct]
  if { [llength $inverted] > 0 } {
    incr ::tree_count
    set inverter [odb::dbInst_create $::tree_block [[ord::get_db] findMaster sg13g2_inv_8] "${name}_tree_$::tree_count"]
    set inverted_net [odb::dbNet_create $::tree_block "${name}_tree_net_$::tree_count"]
    lassign [lindex $inverted 0] first x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    tree_build $inverted_net "${name}_inverted" $inverted
  }
  utl::info FLW 830 [format "Buffer tree on %s: %d loads (%d inverted), %d cells, %d levels." [$net getName] \
    [llength $loads] [llength $inverted] [expr { $::tree_count - $before }] $levels]
}
global_connect
