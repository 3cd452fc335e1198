# Tie cells at the lanes' tied edge inputs

source [file dirname [info script]]/plan.tcl
set tie_block [ord::get_db_block]
set tie_site [[lindex [$tie_block getRows] 0] getSite]
set site_width [$tie_site getWidth]
set row_step [expr { round($plan(row_height) * $plan_dbu) }]
set core_ly [$plan_core yMin]
set tie_masters [dict create 0 [[ord::get_db] findMaster sg13g2_tielo] 1 [[ord::get_db] findMaster sg13g2_tiehi]]
set tie_outputs [dict create 0 L_LO 1 L_HI]

# Collect each lane side's edge inputs with the constant that ties them, if any
set sides [dict create]
set old_ties [dict create]
foreach lane [plan_instances oac_lane] {
  foreach iterm [$lane getITerms] {
    if { ![regexp {^(west|east)_in_} [[$iterm getMTerm] getName] -> side] } { continue }
    set box [$iterm getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set value ""
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
      set driver [[$net getFirstOutput] getInst]
      switch [[$driver getMaster] getName] {
        sg13g2_tielo { set value 0 }
        sg13g2_tiehi { set value 1 }
      }
      if { $value ne "" } { dict set old_ties [$driver getName] $driver }
    }
    dict lappend sides [list $lane $side] [list $y $value $iterm]
  }
}

# Split runs of adjacent pins of one constant into even groups of at most the fanout limit
proc tie_groups { pins } {
  set groups {}
  set run {}
  set run_value ""
  foreach pin [concat [lsort -integer -index 0 $pins] [list {0 "" ""}]] {
    set value [lindex $pin 1]
    if { $value ne $run_value && [llength $run] > 0 } {
      set count [expr { ([llength $run] + $::plan(tie_fanout) - 1) / $::plan(tie_fanout) }]
      set start 0
      for { set index 0 } { $index < $count } { incr index } {
        set end [expr { ($index + 1) * [llength $run] / $count }]
        lappend groups [lrange $run $start [expr { $end - 1 }]]
        set start $end
      }
      set run {}
    }
    set run_value $value
    if { $value ne "" } { lappend run $pin }
  }
  return $groups
}

set tie_count 0
set pin_count 0
dict for { key pins } $sides {
  lassign $key lane side
  set groups [tie_groups $pins]
  if { [llength $groups] == 0 } { continue }
  set lane_box [$lane getBBox]
  set lane_name [$lane getName]

  # Column of rows in the margin between the lane side and the die edge
  # Only a lane at the core's edge has a margin beside it; a channel between lanes has no rows.
  if { $side eq "west" } {
    if { [$lane_box xMin] != [$plan_core xMin] } {
      utl::error FLW 850 "Tied west inputs of $lane_name face a channel, with no room for tie cells."
    }
    set column_lx [expr { [$plan_die xMin] + $plan(tie_die_sites) * $site_width }]
    set column_ux [expr { [$lane_box xMin] - $plan(tie_lane_sites) * $site_width }]
  } else {
    if { [$lane_box xMax] != [$plan_core xMax] } {
      utl::error FLW 850 "Tied east inputs of $lane_name face a channel, with no room for tie cells."
    }
    set column_lx [expr { [$lane_box xMax] + $plan(tie_lane_sites) * $site_width }]
    set column_ux [expr { [$plan_die xMax] - $plan(tie_die_sites) * $site_width }]
  }
  set sites [expr { ($column_ux - $column_lx) / $site_width }]
  set ys [lmap pin [concat {*}$groups] { lindex $pin 0 }]
  set first [expr { ([tcl::mathfunc::min {*}$ys] - $core_ly) / $row_step - 1 }]
  set last [expr { ([tcl::mathfunc::max {*}$ys] - $core_ly) / $row_step + 1 }]
  for { set index $first } { $index <= $last } { incr index } {
    set orient [expr { $index % 2 == 0 ? "R0" : "MX" }]
    odb::dbRow_create $tie_block edge_ties_${lane_name}_${side}_$index $tie_site $column_lx \
      [expr { $core_ly + $index * $row_step }] $orient HORIZONTAL $sites $site_width
  }

  # One tie cell a group, in the row level with the group's middle, at the lane end of the row
  set taken {}
  set group_index 0
  foreach group $groups {
    set value [lindex $group 0 1]
    set master [dict get $tie_masters $value]
    set middle [expr { ([lindex $group 0 0] + [lindex $group end 0]) / 2.0 }]
    set row [expr { round(($middle - $core_ly) / $row_step - 0.5) }]
    while { $row in $taken } { incr row }
    if { $row > $last } {
      utl::error FLW 851 "No free row for a tie cell beside the $side inputs of $lane_name."
    }
    lappend taken $row
    set x [expr { $side eq "west" ? $column_ux - [$master getWidth] : $column_lx }]

    set name edge_tie_${lane_name}_${side}_$group_index
    set tie [odb::dbInst_create $tie_block $master $name]
    # The net takes a name of its own, since a netlist can't give an instance's name to a wire too
    set net [odb::dbNet_create $tie_block ${name}_net]
    [$tie findITerm [dict get $tie_outputs $value]] connect $net
    foreach pin $group {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $net
      incr pin_count
    }
    $tie setOrient [expr { $row % 2 == 0 ? "R0" : "MX" }]
    $tie setLocation $x [expr { $core_ly + $row * $row_step }]
    $tie setPlacementStatus FIRM
    # Keep repair and resizing off the ties and their 30 um of wire
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr group_index
    incr tie_count
  }
}

# Remove the synthesis tie cells that drive nothing now
set removed 0
dict for { name tie } $old_ties {
  set value [expr { [[$tie getMaster] getName] eq "sg13g2_tiehi" }]
  set net [[$tie findITerm [dict get $tie_outputs $value]] getNet]
  if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } { continue }
  odb::dbInst_destroy $tie
  if { $net ne "NULL" } { odb::dbNet_destroy $net }
  incr removed
}
utl::info FLW 852 "Edge ties: $pin_count lane inputs on $tie_count tie cells in the side margins; $removed synthesis tie cells removed."
