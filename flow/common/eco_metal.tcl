# Metal-only ECO on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
set eco_dir $::env(ECO_DIR)
set started [clock seconds]

proc must { object what } {
  if { $object eq "NULL" || $object eq "" } { error "eco_metal: no $what" }
  return $object
}

proc note { text } {
  puts "eco_metal: $text"
  set channel [open $::eco_dir/eco_metal.rpt a]
  puts $channel $text
  close $channel
}

proc read_lines { path } {
  set channel [open $path]
  set lines {}
  while { [gets $channel line] >= 0 } {
    if { [string match "#*" $line] || [string trim $line] eq "" } { continue }
    lappend lines $line
  }
  close $channel
  return $lines
}

# Apply the spare edits
# Only the pins that the edits name may change: inputs and outputs of the spares taken, and the layout
# pins moved onto the new logic. Every cell keeps its master, place and orientation.
if { [env_var_equals ECO_METAL_STEP apply] } {
  file delete $eco_dir/eco_metal.rpt $eco_dir/antenna_pins.txt $eco_dir/hot.txt $eco_dir/shut_in.txt $eco_dir/held_new.txt
  read_db $::env(ECO_SOURCE)
  set block [ord::get_db_block]
  if { ![design_is_routed] } { error "eco_metal: $::env(ECO_SOURCE) is not routed" }
  note "$design: metal-only ECO on $::env(ECO_SOURCE)"
  note "edits from $::env(ECO_EDITS)"

  # Direct routing in the layout itself (ECO_METAL_DIRECT=1)
  # The router then loads every other net's wiring as it stands and moves it only to make way, within
  # the layer range, instead of holding it as special wiring in a scratch session, where spares were
  # shut in and no mapping routed clean on the code ceiling ECO of the base with the spare row (run
  # eco-clamp-1, series 3). The incremental global route opens before the edits, as for the code
  # ceiling ECO, and the lane pins' antenna model is that ECO's.
  set direct [env_var_equals ECO_METAL_DIRECT 1]
  if { $direct } {
    set set_wires [dict create]
    set ::held_layers {TopVia1 TopMetal1 TopVia2 TopMetal2}
    proc held_shapes { net } {
      set found {}
      set wire [$net getWire]
      if { $wire eq "NULL" } { return {} }
      set shape [odb::dbShape]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while { [$shapes next $shape] } {
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          set name [expr { $via eq "NULL" ? [[$shape getVia] getName] : [$via getName] }]
          if { [regexp {^TopVia} $name] } { lappend found [list $name {*}[$shape getViaXY]] }
        } elseif { [[$shape getTechLayer] getName] in $::held_layers } {
          lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      return [lsort $found]
    }
    set held_before [dict create]
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } { continue }
      set wire [$net getWire]
      if { $wire eq "NULL" } { continue }
      set box [$wire getBBox]
      dict set set_wires [$net getName] [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set shapes [held_shapes $net]
      if { [llength $shapes] > 0 } { dict set held_before [$net getName] $shapes }
    }
    source $::env(ECO_LANE_ANTENNA)
    global_route -start_incremental
  }

  # Cells and pins before the edits
  set cells_before [dict create]
  set pins_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set pins_before [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }

  # The spare gates and the code ceiling ECO's held cells and nets are dont_touch, which bars every change
  # of their pins: it is lifted for the edit and set again, so that a later repair leaves them alone.
  proc attach { inst_name pin net_name } {
    set inst [must [$::block findInst $inst_name] "instance $inst_name"]
    set iterm [must [$inst findITerm $pin] "pin $pin of $inst_name"]
    set net [must [$::block findNet $net_name] "net $net_name"]
    set old_net [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if { $old_net ne "NULL" } { lappend held $old_net [$old_net isDoNotTouch] }
    foreach {object value} $held { $object setDoNotTouch 0 }
    if { $old_net ne "NULL" } { $iterm disconnect }
    $iterm connect $net
    foreach {object value} $held { $object setDoNotTouch $value }
  }

  # A spare is free while its inputs are on spare tie nets and its output drives nothing
  proc is_free { inst } {
    if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" } { return 0 }
      }
      return 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } { continue }
      if { [$iterm isOutputSignal] } {
        if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } { return 0 }
      } elseif { [[$iterm getMTerm] getName] ne "CLK" } {
        if { $net eq "NULL" || ![regexp {^spare_g[0-9]+_(lo_[0-9]+|hi)$} [$net getName]] } { return 0 }
      }
    }
    return 1
  }

  set used [dict create]
  set moved [dict create]
  set new_nets {}
  set counts [dict create net 0 use 0 connect 0 rewire 0]
  foreach line [read_lines $::env(ECO_EDITS)] {
    set fields [lrange $line 0 end]
    set rest [lrange $fields 1 end]
    set kind [lindex $fields 0]
    dict incr counts $kind
    switch $kind {
      net {
        if { [$block findNet [lindex $rest 0]] ne "NULL" } { error "eco_metal: net [lindex $rest 0] exists already" }
        must [odb::dbNet_create $block [lindex $rest 0]] "new net [lindex $rest 0]"
        lappend new_nets [lindex $rest 0]
      }
      use {
        lassign $rest spare cell master
        set inst [must [$block findInst $spare] "spare $spare for $cell"]
        if { ![string match spare_* $spare] || [[$inst getMaster] getName] ne $master } {
          error "eco_metal: $spare is no spare of $master"
        }
        if { ![is_free $inst] } { error "eco_metal: spare $spare for $cell is in use" }
        dict set used $spare $cell
      }
      connect {
        lassign $rest name pin net
        if { ![dict exists $used $name] } { error "eco_metal: $name.$pin is not on a spare that the edits take" }
        attach $name $pin $net
      }
      rewire {
        lassign $rest name pin net
        # A new flop spliced in after another new flop takes its scan input from a spare that the edits use
        if { [string match spare_* $name] } {
          if { ![dict exists $used $name] } { error "eco_metal: $name.$pin is a spare's, given as a layout pin" }
          attach $name $pin $net
          continue
        }
        attach $name $pin $net
        dict set moved $name/$pin 1
      }
      default {
        error "eco_metal: unknown edit $line"
      }
    }
  }
  note "edits: [dict get $counts net] new nets, [dict get $counts use] spares taken, [dict get $counts connect] spare pins and [dict get $counts rewire] layout pins connected"

  # Nothing but the named pins may have changed
  set changed_nets [dict create]
  set lost_pins [dict create]
  set gained_pins [dict create]
  set changed_pins 0
  set pins_after [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } { error "eco_metal: cell $name was added" }
    if { [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
      error "eco_metal: cell $name changed its master or place"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set pins_after $name/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  if { [dict size $cells_before] != [llength [$block getInsts]] } { error "eco_metal: cells were removed" }
  foreach key [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
    set before [expr { [dict exists $pins_before $key] ? [dict get $pins_before $key] : "" }]
    set after [expr { [dict exists $pins_after $key] ? [dict get $pins_after $key] : "" }]
    if { $before eq $after } { continue }
    set inst_name [string range $key 0 [expr { [string last / $key] - 1 }]]
    if { ![dict exists $used $inst_name] && ![dict exists $moved $key] } {
      error "eco_metal: pin $key moved from '$before' to '$after' without an edit"
    }
    incr changed_pins
    set pin [list $inst_name [string range $key [expr { [string last / $key] + 1 }] end]]
    if { $before ne "" } {
      dict set changed_nets $before 1
      dict lappend lost_pins $before $pin
    }
    if { $after ne "" } {
      dict set changed_nets $after 1
      dict lappend gained_pins $after $pin
    }
  }

  # Each changed net with the pins that it lost and gained, and whether it is new
  set channel [open $eco_dir/changed_nets.txt w]
  foreach net [lsort [dict keys $changed_nets]] {
    set lost [expr { [dict exists $lost_pins $net] ? [dict get $lost_pins $net] : {} }]
    set gained [expr { [dict exists $gained_pins $net] ? [dict get $gained_pins $net] : {} }]
    puts $channel [list $net $lost $gained [expr { $net in $new_nets }]]
  }
  close $channel
  note "pins changed: $changed_pins, on [dict size $changed_nets] nets; no cell added, removed, moved or resized"

  # Chains traced from their scan inputs against the mapped order
  proc scan_load { net depth } {
    if { $net eq "NULL" || $depth > 16 } { return "" }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" && [string match sg13g2_sdf* [[$load getMaster] getName]] } { return $load }
      if { $pin eq "A" && [string match scan_out_buffer_* [$load getName]] } { return end }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$load getMaster] getName]] } {
        set output [$load findITerm [expr { [string match sg13g2_inv_* [[$load getMaster] getName]] ? "Y" : "X" }]]
        set found [scan_load [$output getNet] [expr { $depth + 1 }]]
        if { $found ne "" } { return $found }
      }
    }
    return ""
  }
  foreach line [read_lines $::env(ECO_CHAIN_REPORT)] {
    if { ![regexp {^chain\s+(\d+)\s+domain\s+(\S+)\s+flops\s+(\d+)} $line -> bit domain length] } { continue }
    set net [[[must [$block findInst scan_in_buffer_$bit] "scan_in_buffer_$bit"] findITerm X] getNet]
    set count 0
    while { 1 } {
      set step [scan_load $net 0]
      if { $step eq "" } { error "eco_metal: chain $bit breaks at net [$net getName] after $count flops" }
      if { $step eq "end" } { break }
      incr count
      if { $count > 100000 } { error "eco_metal: chain $bit loops" }
      set net [[$step findITerm Q] getNet]
    }
    if { $count != $length } { error "eco_metal: chain $bit has $count flops, the mapped order $length" }
    note "chain $bit ($domain): $count flops, as mapped"
  }

  if { !$direct } {
    write_db $eco_dir/patched.odb
    write_def $eco_dir/patched.def
    note "patched layout written in [expr { [clock seconds] - $started }] s"
    exit 0
  }

}

# Old wiring of a net as single pieces: segments, vias and patches, each encodable alone
proc wire_pieces { wire } {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set rule ""
  set junctions [dict create]
  while { 1 } {
    set operation [$decoder next]
    if { $operation == $odb::dbWireDecoder_END_DECODE } { break }
    if { $operation == $odb::dbWireDecoder_PATH } {
      set layer [[$decoder getLayer] getName]
      set previous ""
      set rule ""
    } elseif { $operation == $odb::dbWireDecoder_JUNCTION } {
      lassign [dict get $junctions [$decoder getJunctionValue]] x y
      set layer [[$decoder getLayer] getName]
      set previous [list $x $y ""]
      set rule ""
    } elseif { $operation == $odb::dbWireDecoder_RULE } {
      set rule [[[$decoder getRule] getNonDefaultRule] getName]
    } elseif { $operation in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      if { $operation == $odb::dbWireDecoder_POINT } {
        set point [concat [$decoder getPoint] [list ""]]
      } else {
        set point [$decoder getPoint_ext]
      }
      if { $previous ne "" && [lrange $previous 0 1] ne [lrange $point 0 1] } {
        lappend pieces [list segment $layer {*}$previous {*}$point $rule]
      }
      set previous $point
      dict set junctions [$decoder getJunctionId] [lrange $point 0 1]
    } elseif { $operation == $odb::dbWireDecoder_TECH_VIA } {
      set via [$decoder getTechVia]
      lappend pieces [list via $layer [$via getName] {*}[lrange $previous 0 1]]
      set layer [expr { [[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName] }]
      dict set junctions [$decoder getJunctionId] [lrange $previous 0 1]
    } elseif { $operation == $odb::dbWireDecoder_RECT } {
      lappend pieces [list patch $layer {*}[lrange $previous 0 1] {*}[$decoder getRect]]
    } elseif { $operation != $odb::dbWireDecoder_ITERM && $operation != $odb::dbWireDecoder_BTERM } {
      error "eco_metal: wire of [[$wire getNet] getName] has decoder step $operation, which is not copied"
    }
  }
  return $pieces
}

# Shapes of a piece, as layer and box
proc piece_shapes { piece } {
  set tech [[ord::get_db] getTech]
  lassign $piece kind layer
  if { $kind eq "segment" } {
    lassign [lrange $piece 2 end] x1 y1 e1 x2 y2 e2 rule
    set width [[$tech findLayer $layer] getWidth]
    if { $rule ne "" } {
      set width [[[[ord::get_db_block] findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]] getWidth]
    }
    set half [expr { $width / 2 }]
    if { $e1 eq "" } { set e1 $half }
    if { $e2 eq "" } { set e2 $half }
    if { $x1 > $x2 || $y1 > $y2 } { lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2 }
    if { $y1 == $y2 } { return [list [list $layer [expr { $x1 - $e1 }] [expr { $y1 - $half }] [expr { $x2 + $e2 }] [expr { $y2 + $half }]]] }
    return [list [list $layer [expr { $x1 - $half }] [expr { $y1 - $e1 }] [expr { $x2 + $half }] [expr { $y2 + $e2 }]]]
  }
  if { $kind eq "via" } {
    lassign [lrange $piece 2 end] name x y
    set shapes {}
    foreach box [[$tech findVia $name] getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
    return $shapes
  }
  lassign [lrange $piece 2 end] x y x1 y1 x2 y2
  return [list [list $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]]
}

# Mask of a piece: a via counts by its cut layer
proc piece_mask { piece } {
  if { [lindex $piece 0] eq "via" } {
    foreach box [[[[ord::get_db] getTech] findVia [lindex $piece 2]] getBoxes] {
      if { [[$box getTechLayer] getType] eq "CUT" } { return [[$box getTechLayer] getName] }
    }
  }
  return [lindex $piece 1]
}

proc touching { first second } {
  foreach a $first {
    foreach b $second {
      if { [lindex $a 0] eq [lindex $b 0] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3] \
        && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4] } { return 1 }
    }
  }
  return 0
}

# Pin shapes of a cell pin, as layer and box
proc pin_shapes { iterm } {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" } { continue }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# Kept segment at which the gained pins join the kept wiring
# Short segments at pins lie among other pins and wires, where the router found no way in, so the
# segment is the one on the highest layer that may change, then the longest, of those within 30 um of
# the nearest to the centre of the gained pins.
proc anchor_piece { block pieces gained { excluded {} } } {
  set xs {}
  set ys {}
  foreach pin $gained {
    set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { [::tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [::tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set candidates {}
  foreach piece $pieces {
    if { [lindex $piece 0] ne "segment" || [lindex $piece 1] ni $::env(ECO_METAL_MASKS) || $piece in $excluded } { continue }
    lassign [lindex [piece_shapes $piece] 0] layer x1 y1 x2 y2
    set distance [expr { max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2) }]
    set level [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
    lappend candidates [list $distance $level [expr { max($x2 - $x1, $y2 - $y1) }] $piece]
  }
  if { [llength $candidates] == 0 } { return "" }
  # Take segments of 2 um or more where there are any, because a short one between vias may offer the
  # router no access point, even if the nearest long one lies further away
  set long {}
  foreach candidate $candidates {
    if { [lindex $candidate 2] >= 2000 } { lappend long $candidate }
  }
  if { [llength $long] > 0 } { set candidates $long }
  set nearest [lindex [lsort -integer -index 0 $candidates] 0 0]
  set near {}
  foreach candidate $candidates {
    if { [lindex $candidate 0] <= $nearest + 30000 } { lappend near $candidate }
  }
  return [lindex [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 1 $near]] 0 3]
}

# Hold a net's kept wiring as special wire, on a net of its own where new pins are to join it
# The old pins move with it to that net, so that the router sees them joined and routes only the new
# pins, to one segment of the kept wiring that also stands in as a pin of the net. The router lets other
# nets cross such a pin, so the segment stays in the held wiring too.
proc hold_wiring { net keep gained } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set name [$net getName]
  set anchor ""
  set holder $net
  if { [llength $gained] > 0 } {
    set anchor [anchor_piece $block $keep $gained]
    if { $anchor eq "" } { error "eco_metal: $name keeps no segment on the masks that may change for its new pins to join" }
    set holder [odb::dbNet_create $block eco_kept_[incr ::anchors]]
    dict set ::holders eco_kept_$::anchors $name
    foreach iterm [$net getITerms] {
      if { [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $gained } {
        $iterm disconnect
        $iterm connect $holder
      }
    }
  }
  if { [llength $keep] > 0 } {
    set special [odb::dbSWire_create $holder ROUTED]
    foreach piece $keep {
      if { [lindex $piece 0] eq "via" } {
        odb::dbSBox_create $special [$tech findVia [lindex $piece 2]] [lindex $piece 3] [lindex $piece 4] NONE
      } else {
        lassign [lindex [piece_shapes $piece] 0] layer x1 y1 x2 y2
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
  }
  $holder setSpecial
  if { $anchor eq "" } { return }
  lassign [lindex [piece_shapes $anchor] 0] layer x1 y1 x2 y2
  puts "eco_metal: $name joins its kept wiring (eco_anchor_$::anchors) on $layer at [expr { $x1 / 1000.0 }] [expr { $y1 / 1000.0 }] [expr { $x2 / 1000.0 }] [expr { $y2 / 1000.0 }]"
  set port [odb::dbBTerm_create $net eco_anchor_$::anchors]
  $port setIoType INOUT
  set port_pin [odb::dbBPin_create $port]
  odb::dbBox_create $port_pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $port_pin setPlacementStatus FIRM
  dict set ::anchor_of $name [list eco_anchor_$::anchors $keep $gained [list $anchor]]
}

# Give a released net its old wire back as ordinary wiring, which the router mends where it breaks a rule
# Routed from nothing, released nets took detours of up to 1.3 mm round the held wiring (run eco-clamp-1).
proc restore_wire { net } {
  if { [dict exists $::saved_wires [$net getName]] } {
    [dict get $::saved_wires [$net getName]] attach $net
    dict unset ::saved_wires [$net getName]
  }
}

# Move the anchors that the router found no way into, named in its output; the count moved
proc move_shut_anchors { output } {
  set moved 0
  foreach {match port_name} [regexp -all -inline {No access point for PIN/(eco_anchor_[0-9]+)} $output] {
    dict for {name entry} $::anchor_of {
      if { [lindex $entry 0] ne $port_name || [llength [lindex $entry 3]] >= 4 } { continue }
      set net [[ord::get_db_block] findNet $name]
      if { $net ne "NULL" } { incr moved [move_anchor $net] }
    }
  }
  return $moved
}

# Wire length of segments, in database units
proc pieces_length { pieces } {
  set length 0
  foreach piece $pieces {
    if { [lindex $piece 0] ne "segment" } { continue }
    lassign [lrange $piece 2 end] x1 y1 e1 x2 y2
    incr length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  }
  return $length
}

proc special_length { net } {
  set length 0
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if { [$box isVia] } { continue }
      incr length [expr { max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) }]
    }
  }
  return $length
}

# Move a net's anchor to another kept segment, passing over those tried, and drop its new wiring
proc move_anchor { net } {
  set block [ord::get_db_block]
  set name [$net getName]
  lassign [dict get $::anchor_of $name] port_name keep gained tried
  set anchor [anchor_piece $block $keep $gained $tried]
  if { $anchor eq "" } { return 0 }
  set port [$block findBTerm $port_name]
  foreach port_pin [$port getBPins] { odb::dbBPin_destroy $port_pin }
  lassign [lindex [piece_shapes $anchor] 0] layer x1 y1 x2 y2
  set port_pin [odb::dbBPin_create $port]
  odb::dbBox_create $port_pin [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
  $port_pin setPlacementStatus FIRM
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  dict set ::anchor_of $name [list $port_name $keep $gained [concat $tried [list $anchor]]]
  puts "eco_metal: $name joins its kept wiring ($port_name) on $layer at [expr { $x1 / 1000.0 }] [expr { $y1 / 1000.0 }] [expr { $x2 / 1000.0 }] [expr { $y2 / 1000.0 }] instead"
  return 1
}

# Violations of a router report, less those between a net and its own kept wiring
# The kept wiring lies on a net of its own in the scratch session and lacks the segment that stood in as
# a pin, so the router sees shorts and small areas where the wiring joins in the layout.
proc route_faults { path holders } {
  set ::fault_nets [dict create]
  set faults 0
  set joins 0
  set channel [open $path]
  set report [read $channel]
  close $channel
  foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $report] {
    set nets {}
    set kept_part 0
    foreach source [regexp -all -inline {net:[^ ]+} $sources] {
      set name [string range $source 4 end]
      if { [dict exists $holders $name] } {
        set name [dict get $holders $name]
        set kept_part 1
      }
      lappend nets $name
    }
    if { $kept_part && [llength [lsort -unique $nets]] == 1 } {
      incr joins
    } else {
      incr faults
      foreach name $nets { dict set ::fault_nets $name 1 }
    }
  }
  if { $faults + $joins != [detailed_route_num_drvs] } {
    error "eco_metal: [detailed_route_num_drvs] violations, of which [expr { $faults + $joins }] read from $path"
  }
  return [list $faults $joins]
}

# Start an encoder's path, with the layer rule of a non-default rule where one is named
proc new_path { encoder layer_name type { rule "" } } {
  set layer [must [[[ord::get_db] getTech] findLayer $layer_name] "layer $layer_name"]
  if { $rule eq "" } {
    $encoder newPath $layer $type
  } else {
    set layer_rule [[must [[ord::get_db_block] findNonDefaultRule $rule] "rule $rule"] getLayerRule $layer]
    $encoder newPath $layer $type [must $layer_rule "rule $rule on $layer_name"]
  }
}

# Wire steps that encode a piece alone
proc piece_steps { piece } {
  lassign $piece kind layer
  if { $kind eq "segment" } {
    lassign [lrange $piece 2 end] x1 y1 e1 x2 y2 e2 rule
    return [list [concat path $layer ROUTED $rule] [concat point $x1 $y1 $e1] [concat point $x2 $y2 $e2]]
  }
  if { $kind eq "via" } {
    lassign [lrange $piece 2 end] name x y
    return [list [list path $layer ROUTED] [list point $x $y] [list via $name]]
  }
  lassign [lrange $piece 2 end] x y x1 y1 x2 y2
  return [list [list path $layer ROUTED] [list point $x $y] [list rect $x1 $y1 $x2 $y2]]
}

# Trim a net's old wiring of the pieces that led to the pins that it lost, and of those left dangling on
# the masks that may change; the pieces to keep
proc trim_pieces { net pieces lost } {
  set block [ord::get_db_block]
  set lost_shapes {}
  foreach pin $lost {
    lassign $pin inst_name pin_name
    set lost_shapes [concat $lost_shapes [pin_shapes [[$block findInst $inst_name] findITerm $pin_name]]]
  }
  set kept_shapes {}
  foreach iterm [$net getITerms] { set kept_shapes [concat $kept_shapes [pin_shapes $iterm]] }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend kept_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes {}
  set keep {}
  foreach piece $pieces {
    set piece_box [piece_shapes $piece]
    if { [touching $piece_box $lost_shapes] && [piece_mask $piece] in $::env(ECO_METAL_MASKS) } { continue }
    lappend keep $piece
    lappend shapes $piece_box
  }
  while { 1 } {
    set removed 0
    for { set index 0 } { $index < [llength $keep] } { incr index } {
      set piece [lindex $keep $index]
      if { [piece_mask $piece] ni $::env(ECO_METAL_MASKS) || [touching [lindex $shapes $index] $kept_shapes] } { continue }
      set neighbours 0
      for { set other 0 } { $other < [llength $keep] && $neighbours < 2 } { incr other } {
        if { $other != $index && [touching [lindex $shapes $index] [lindex $shapes $other]] } { incr neighbours }
      }
      if { $neighbours >= 2 && [lindex $piece 0] eq "via" } {
        foreach pad [lindex $shapes $index] {
          if { [[[[ord::get_db] getTech] findLayer [lindex $pad 0]] getType] ne "ROUTING" } { continue }
          set met 0
          for { set other 0 } { $other < [llength $keep] && !$met } { incr other } {
            if { $other != $index && [touching [list $pad] [lindex $shapes $other]] } { set met 1 }
          }
          if { !$met && ![touching [list $pad] $kept_shapes] } { set neighbours 0 }
        }
      }
      if { $neighbours < 2 } {
        set keep [lreplace $keep $index $index]
        set shapes [lreplace $shapes $index $index]
        set removed 1
        break
      }
    }
    if { !$removed } { break }
  }
  return $keep
}

# Give a net the wiring of the pieces listed
proc encode_pieces { net pieces } {
  set tech [[ord::get_db] getTech]
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  if { [llength $pieces] == 0 } { return }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach piece $pieces {
    # Pieces on the masks held are fixed, so that the router extends the net without moving them
    set type [expr { [piece_mask $piece] in $::env(ECO_METAL_MASKS) ? "ROUTED" : "FIXED" }]
    foreach step [piece_steps $piece] {
      set rest [lrange $step 1 end]
      switch [lindex $step 0] {
        path { new_path $encoder [lindex $rest 0] $type {*}[lrange $rest 2 end] }
        point { $encoder addPoint {*}$rest }
        via { $encoder addTechVia [must [$tech findVia [lindex $rest 0]] "via [lindex $rest 0]"] }
        rect { $encoder addRect {*}$rest }
      }
    }
  }
  $encoder end
}

# Route the changed nets directly in the patched layout (ECO_METAL_DIRECT=1)
if { [env_var_equals ECO_METAL_STEP apply] && $direct } {
  # A changed net that lost a pin is routed anew, but where it has wiring on the masks held (the supply
  # layers): such a net loses only the wiring that led to the lost pin, and the router extends what is
  # kept to the pins that it gained, since a net routed anew from nothing lost a TopMetal1 segment.
  set anew 0
  set trimmed 0
  set restore_wiring [dict create]
  foreach net_name [dict keys $changed_nets] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if { $wire eq "NULL" } { incr anew; continue }
    set pieces [wire_pieces $wire]
    set frozen 0
    foreach piece $pieces {
      if { [piece_mask $piece] ni $::env(ECO_METAL_MASKS) } { set frozen 1 }
    }
    if { ![dict exists $lost_pins $net_name] } {
      # The incremental global route takes the wires off a net whose pins changed: such a net gets its
      # wiring back after it, and the router extends it
      if { $frozen } {
        dict set restore_wiring $net_name $pieces
        note "direct routing: $net_name has wiring on the masks held, kept as fixed metal and extended"
      }
      continue
    }
    # Wiring wholly on the masks that may change goes, which also clears the spares' pins of the old tie
    # wiring that runs over them
    if { !$frozen } {
      odb::dbWire_destroy $wire
      incr anew
      continue
    }
    set keep [trim_pieces $net $pieces [dict get $lost_pins $net_name]]
    incr trimmed [expr { [llength $pieces] - [llength $keep] }]
    encode_pieces $net $keep
    dict set restore_wiring $net_name $keep
  }
  note "direct routing: $anew changed nets routed anew, $trimmed old wire pieces removed from the others"
  # The changed nets keep to the layer range. The design's own range stays, since signal nets of the
  # layout have wiring on TopMetal1, which a lower top layer would have the router lay anew.
  set_net_routing -layers $::env(ECO_METAL_LAYERS) [concat {*}[lmap name [dict keys $changed_nets] { get_nets -quiet $name }]]
  # Hold the other nets' wiring as fixed metal, but for nets near the changed nets' pins
  # Loaded as it stands, the router moved 1,368 unchanged nets to make way, some on TopMetal1; with every
  # other net fixed, a spare's output had no way in. Nets whose wiring comes within ECO_METAL_FREE um of
  # a pin of a changed net stay free to give way, and so do, on later calls, the nets round a pin that
  # has no way in and the nets of violations. A net with wiring on the supply layers stays fixed.
  set free_distance [expr { round($::env(ECO_METAL_FREE) * [$block getDbUnitsPerMicron]) }]
  set pin_boxes {}
  foreach net_name [dict keys $changed_nets] {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } { continue }
      set box [$iterm getBBox]
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc wire_boxes { net } {
    set boxes {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while { [$shapes next $shape] } {
      set layer [expr { [$shape isVia] ? "" : [[$shape getTechLayer] getName] }]
      lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $boxes
  }
  proc near { boxes areas distance } {
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      foreach area $areas {
        lassign $area a0 b0 a1 b1
        if { $x0 <= $a1 + $distance && $x1 >= $a0 - $distance && $y0 <= $b1 + $distance && $y1 >= $b0 - $distance } { return 1 }
      }
    }
    return 0
  }
  set supply_held {}
  set free_names {}
  # Nets that earlier attempts moved onto the masks held stay fixed
  set never_free [dict create]
  if { [file exists $eco_dir/held.txt] } {
    foreach name [read_lines $eco_dir/held.txt] { dict set never_free $name 1 }
  }
  set fixed_nets [dict create]
  set free_count 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $changed_nets [$net getName]] } { continue }
    set wire [$net getWire]
    if { $wire eq "NULL" } { continue }
    set boxes [wire_boxes $net]
    set on_supply_layers 0
    foreach box $boxes {
      if { [lindex $box 0] in {TopMetal1 TopMetal2} } { set on_supply_layers 1 }
    }
    if { !$on_supply_layers && ![dict exists $never_free [$net getName]] && [near $boxes $pin_boxes $free_distance] } {
      # A net that the layout holds fixed already (the code ceiling ECO's scan port chains) may give way too
      $net setWireType ROUTED
      incr free_count
      lappend free_names [$net getName]
      continue
    }
    if { $on_supply_layers } { lappend supply_held [$net getName] }
    $net setWireType FIXED
    dict set fixed_nets [$net getName] 1
  }
  # Nets that may give way keep to the layer range too, so that the supply layers stay as they are
  if { [llength $free_names] > 0 } {
    set_net_routing -layers $::env(ECO_METAL_LAYERS) [concat {*}[lmap name $free_names { get_nets -quiet $name }]]
  }
  note "direct routing: [dict size $fixed_nets] other nets held as fixed metal, [llength $supply_held] of them with wiring on TopMetal1; $free_count nets within $::env(ECO_METAL_FREE) um of the changed nets' pins free to give way"
  proc release { net_name why } {
    set net [$::block findNet $net_name]
    if { $net eq "NULL" || ![dict exists $::fixed_nets $net_name] || $net_name in $::supply_held } { return 0 }
    $net setWireType ROUTED
    set found [get_nets -quiet $net_name]
    if { [llength $found] > 0 } { set_net_routing -layers $::env(ECO_METAL_LAYERS) $found }
    dict unset ::fixed_nets $net_name
    return 1
  }
  note "direct routing: [dict size $changed_nets] changed nets, $anew of them routed anew, on $::env(ECO_METAL_LAYERS)"
  global_route -end_incremental -allow_congestion
  # Its pieces on the masks held are fixed, the others ordinary wiring; a net held fixed as a whole got
  # no wire to its gained pin
  dict for {net_name pieces} $restore_wiring {
    encode_pieces [$block findNet $net_name] $pieces
  }
  set route_args [list -no_timing -bridge_antennas -output_drc $eco_dir/route_drc.rpt -verbose 1]
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set cells [llength [$block getInsts]]
  set faults -1
  for { set call 1 } { $call <= 8 } { incr call } {
    set route_output ""
    if { [catch { tee -variable route_output [list detailed_route {*}$route_args -or_seed $call] } message] } {
      # A pin with no way in: free the fixed nets round it, wider at each call
      set shut [regexp -all -inline {No access point for ([^ ]+)/([A-Za-z0-9_]+)} $route_output]
      if { [llength $shut] == 0 } { error $message }
      set areas {}
      foreach {match inst_name pin_name} $shut {
        set box [[[must [$block findInst $inst_name] "instance $inst_name"] findITerm $pin_name] getBBox]
        lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set freed 0
      foreach net_name [dict keys $fixed_nets] {
        if { [near [wire_boxes [$block findNet $net_name]] $areas [expr { $free_distance * ($call + 1) }]] } {
          incr freed [release $net_name shut]
        }
      }
      note "router call $call: no way into [lmap {m i p} $shut { string cat $i/$p }], $freed fixed nets round them freed"
      if { $freed == 0 } {
        # Spares that nothing freed lets in are passed over by the next mapping
        set shut_spares [lsort -unique [lmap {m i p} $shut { expr { [string match spare_* $i] ? $i : [continue] } }]]
        if { [llength $shut_spares] > 0 } {
          set channel [open $eco_dir/shut_in.txt w]
          puts $channel [join $shut_spares "\n"]
          close $channel
          note "spares shut in: $shut_spares"
        }
        error $message
      }
      continue
    }
    set faults [detailed_route_num_drvs]
    if { $faults == 0 } { break }
    # Violations: free the fixed nets that take part in them
    set channel [open $eco_dir/route_drc.rpt]
    set report [read $channel]
    close $channel
    set freed 0
    foreach source [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]] {
      # The report escapes the brackets of bus bits
      incr freed [release [string map {\\ {}} [string range $source 4 end]] violation]
    }
    note "router call $call leaves $faults violations; $freed fixed nets in them freed"
  }
  if { [llength [$block getInsts]] != $cells } { error "eco_metal: the router added cells" }
  if { ![design_is_routed] } { error "eco_metal: nets left unrouted" }

  # Nets whose wiring changed, and the layers of their wiring now
  set rerouted {}
  set moved {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } { continue }
    set wire [$net getWire]
    set now ""
    if { $wire ne "NULL" } {
      set box [$wire getBBox]
      set now [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set was [expr { [dict exists $set_wires [$net getName]] ? [dict get $set_wires [$net getName]] : "" }]
    if { $now eq $was } { continue }
    lappend rerouted [$net getName]
    if { ![dict exists $changed_nets [$net getName]] } { lappend moved [$net getName] }
  }
  note "nets rerouted: [llength $rerouted], of them [llength $moved] unchanged nets that the router moved"
  # Detours: an unchanged net that the router moved and made longer by half and by 20 um stays fixed at the
  # next attempt. One such net, a ceiling path's last stage, went to 113 fF and a 1.7 ns slew, and the
  # path missed setup by 0.291 ns (partial sign-off of run eco-clamp-2's first attempt).
  set unit [$block getDbUnitsPerMicron]
  set detoured {}
  foreach name $moved {
    set wire [[$block findNet $name] getWire]
    if { $wire eq "NULL" || ![dict exists $set_wires $name] } { continue }
    set before [lindex [dict get $set_wires $name] 0]
    set after [$wire getLength]
    if { $after > 1.5 * $before && $after - $before > 20 * $unit } {
      lappend detoured $name
      note "detour: $name, [expr { $before / $unit }] um before, [expr { $after / $unit }] um routed"
    }
  }
  if { [llength $detoured] > 0 } {
    set channel [open $eco_dir/held_new.txt w]
    puts $channel [join $detoured "\n"]
    close $channel
    note "[llength $detoured] moved nets detoured; they stay fixed at the next attempt"
    exit 5
  }
  # The supply layers' masks must stay as they were
  set held_changed {}
  foreach name $rerouted {
    set was [expr { [dict exists $held_before $name] ? [dict get $held_before $name] : {} }]
    if { [held_shapes [$block findNet $name]] ne $was } { lappend held_changed $name }
  }
  if { [llength $held_changed] > 0 } {
    # Unchanged nets among them stay fixed at the next attempt
    set channel [open $eco_dir/held_new.txt w]
    foreach name $held_changed {
      if { ![dict exists $changed_nets $name] } { puts $channel $name }
    }
    close $channel
    note "wiring on $::held_layers changed on [llength $held_changed] nets: [lrange $held_changed 0 9]"
    exit 5
  }
  note "no wiring changed on $::held_layers"

  if { $faults > 0 } {
    # Spares on the nets of the violations are passed over by the next mapping
    set channel [open $eco_dir/route_drc.rpt]
    set report [read $channel]
    close $channel
    set hot {}
    foreach source [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]] {
      set net [$block findNet [string map {\\ {}} [string range $source 4 end]]]
      if { $net eq "NULL" || [regexp {^spare_g[0-9]+_(lo|hi)} [$net getName]] } { continue }
      foreach iterm [$net getITerms] {
        if { [string match spare_* [[$iterm getInst] getName]] } { lappend hot [[$iterm getInst] getName] }
      }
    }
    set hot [lsort -unique $hot]
    if { [llength $hot] > 0 } {
      set channel [open $eco_dir/hot.txt w]
      puts $channel [join $hot "\n"]
      close $channel
      note "spares among the violations: $hot"
    }
    error "eco_metal: $faults routing violations left"
  }

  # Antenna rules without new cells: the gate pins of a violation go to antenna_pins.txt, for spare
  # diodes beside them in the next mapping
  set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
  if { $antennas > 0 } {
    set channel [open $eco_dir/antenna.rpt]
    set net_name ""
    set pin_name ""
    set pins [dict create]
    while { [gets $channel line] >= 0 } {
      if { [regexp {^Net:\s+(\S+)} $line -> net_name] } { continue }
      if { [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name] } { continue }
      if { [string match *VIOLATED* $line] && $net_name in $::lane_antenna_counted } {
        dict set pins [list $net_name $pin_name] 1
      }
    }
    close $channel
    set channel [open $eco_dir/antenna_pins.txt w]
    foreach pin [dict keys $pins] { puts $channel $pin }
    close $channel
    note "$antennas antenna violations, at [dict size $pins] gate pins"
    exit 4
  }
  write_db $::env(ECO_RESULT)
  note "$design: metal-only ECO written to $::env(ECO_RESULT) in [expr { [clock seconds] - $started }] s"
  exit 0
}

# Route the changed nets in a scratch session from the DEF
# The router may move any wire that it loads, so every other net is made special, with its shapes as
# special wires, and only the changed nets are routed, on the layers of ECO_METAL_LAYERS. A changed net
# keeps its old wiring but for the pieces that led to a pin that it lost: those go, and so do the pieces
# left dangling, where they lie on the masks that may change. The kept wiring is held as the net's own
# special wire, and the router joins each gained pin to the old pin nearest to it, so that the masks
# outside ECO_METAL_MASKS keep their shapes.
if { [env_var_equals ECO_METAL_STEP route] } {
  set_thread_count $::env(NUM_CORES)
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $eco_dir/patched.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  file delete $eco_dir/shut_in.txt $eco_dir/hot.txt $eco_dir/held_new.txt

  # Changed nets: trim the old wiring and choose the anchor pin of the gained ones
  set changed [dict create]
  set kept [dict create]
  set trimmed 0
  set anew 0
  set anchors 0
  set ::anchor_of [dict create]
  set ::saved_wires [dict create]
  set old_length [dict create]
  set new_net [dict create]
  set never_release [dict create]
  if { [file exists $eco_dir/held.txt] } {
    foreach name [read_lines $eco_dir/held.txt] { dict set never_release $name 1 }
  }
  set holders [dict create]
  set trimmed_wiring [dict create]
  set routed_nets {}
  foreach line [read_lines $eco_dir/changed_nets.txt] {
    lassign $line name lost gained new
    dict set changed $name 1
    set net [must [$block findNet $name] "net $name"]
    set wire [$net getWire]
    set pieces [expr { $wire eq "NULL" ? {} : [wire_pieces $wire] }]
    dict set old_length $name [pieces_length $pieces]
    if { $new } { dict set new_net $name 1 }
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
    set lost_shapes {}
    foreach pin $lost {
      lassign $pin inst_name pin_name
      set lost_shapes [concat $lost_shapes [pin_shapes [[$block findInst $inst_name] findITerm $pin_name]]]
    }
    set kept_shapes {}
    set old_pins {}
    foreach iterm [$net getITerms] {
      set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if { $pin in $gained } { continue }
      lappend old_pins $iterm
      set kept_shapes [concat $kept_shapes [pin_shapes $iterm]]
    }
    set shapes {}
    set keep {}
    foreach piece $pieces {
      set piece_box [piece_shapes $piece]
      if { [touching $piece_box $lost_shapes] } { continue }
      lappend keep $piece
      lappend shapes $piece_box
    }
    while { 1 } {
      set removed 0
      for { set index 0 } { $index < [llength $keep] } { incr index } {
        set piece [lindex $keep $index]
        if { [piece_mask $piece] ni $::env(ECO_METAL_MASKS) || [touching [lindex $shapes $index] $kept_shapes] } { continue }
        set neighbours 0
        for { set other 0 } { $other < [llength $keep] && $neighbours < 2 } { incr other } {
          if { $other != $index && [touching [lindex $shapes $index] [lindex $shapes $other]] } { incr neighbours }
        }
        # A via whose pad on one layer meets nothing else is left from a removed branch, and its lone
        # pad breaks the minimum area rule
        if { $neighbours >= 2 && [lindex $piece 0] eq "via" } {
          foreach pad [lindex $shapes $index] {
            if { [[[[ord::get_db] getTech] findLayer [lindex $pad 0]] getType] ne "ROUTING" } { continue }
            set met 0
            for { set other 0 } { $other < [llength $keep] && !$met } { incr other } {
              if { $other != $index && [touching [list $pad] [lindex $shapes $other]] } { set met 1 }
            }
            if { !$met && ![touching [list $pad] $kept_shapes] } { set neighbours 0 }
          }
        }
        if { $neighbours < 2 } {
          set keep [lreplace $keep $index $index]
          set shapes [lreplace $shapes $index $index]
          set removed 1
          break
        }
      }
      if { !$removed } { break }
    }
    # A net that lost pins, with its wiring wholly on the masks that may change, is routed anew, which
    # also clears the spares' pins of the old tie wiring. Other wiring is trimmed, and extended where the
    # net gained pins, because old pins among held neighbours may have no other way in.
    set frozen 0
    foreach piece $pieces {
      if { [piece_mask $piece] ni $::env(ECO_METAL_MASKS) } { set frozen 1 }
    }
    set hold [expr { $frozen || ([llength $lost] == 0 && [llength $keep] > 0) }]
    dict set trimmed_wiring $name [list $keep $gained]
    if { $hold } {
      incr trimmed [expr { [llength $pieces] - [llength $keep] }]
    } else {
      set keep {}
      incr anew
    }
    dict set kept $name $keep

    if { $hold } {
      hold_wiring $net $keep $gained
      if { [llength $gained] > 0 } { lappend routed_nets $name }
    } else {
      lappend routed_nets $name
    }
  }

  # Hold every other net
  set held 0
  set held_shapes 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $changed [$net getName]] } { continue }
    set wire [$net getWire]
    if { $wire eq "NULL" } { continue }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    # Keep the wire aside, so that a net released later starts from it
    $wire detach
    dict set ::saved_wires [$net getName] $wire
    $net setSpecial
    incr held
  }
  note "$held nets held as special, $held_shapes shapes; [llength $routed_nets] of [dict size $changed] changed nets to route"
  note "$anew changed nets routed anew, $trimmed old wire pieces removed from the others"

  # Route within the layer range
  # A spare's output was open, so the first routing may have laid held wires across it. The router lists
  # the pins without a way in: a spare among them is written to shut_in.txt for the mapping to pass over,
  # and the held nets whose Metal2 crosses another such pin are routed as well.
  lassign [split $::env(ECO_METAL_LAYERS) -] bottom_layer top_layer
  set cells_before [llength [$block getInsts]]
  set_routing_layers -signal $::env(ECO_METAL_LAYERS)
  set_global_routing_layer_adjustment $::env(ECO_METAL_LAYERS) 0
  set route_args {}
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set released {}
  for { set attempt 1 } { 1 } { incr attempt } {
    global_route -critical_nets_percentage 0 -allow_congestion
    set route_output ""
    set command [list detailed_route -no_timing -bridge_antennas -bottom_routing_layer $bottom_layer \
      -output_drc $eco_dir/route_drc.rpt -verbose 0 -first_nets [dict values $holders] {*}$route_args]
    if { ![catch { tee -variable route_output $command } message] } { break }
    set shut [regexp -all -inline {No access point for ([^ ]+)/([A-Za-z0-9_]+)} $route_output]
    if { $attempt > 4 || [llength $shut] == 0 } { error $message }
    set shut_spares {}
    foreach {match inst_name pin} $shut {
      if { [string match spare_* $inst_name] } { lappend shut_spares $inst_name }
    }
    set shut_spares [lsort -unique $shut_spares]
    if { [llength $shut_spares] == 0 && [move_shut_anchors $route_output] > 0 } { continue }
    if { [llength $shut_spares] > 0 } {
      set channel [open $eco_dir/shut_in.txt w]
      puts $channel [join $shut_spares "\n"]
      close $channel
      puts "eco_metal: spares shut in by held wiring: $shut_spares"
      exit 3
    }
    set blockers [dict create]
    foreach {match inst_name pin} $shut {
      # An anchor of kept wiring is a block pin of its own
      if { $inst_name eq "PIN" } {
        set pin_box [[must [$block findBTerm $pin] "anchor $pin"] getBBox]
      } else {
        set pin_box [[[must [$block findInst $inst_name] "instance $inst_name"] findITerm $pin] getBBox]
      }
      foreach net [$block getNets] {
        if { ![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [string match eco_kept_* [$net getName]] } { continue }
        foreach special [$net getSWires] {
          foreach box [$special getWires] {
            if { [$box isVia] || [[$box getTechLayer] getName] ne "Metal2" } { continue }
            if { [$box xMin] < [$pin_box xMax] && [$box xMax] > [$pin_box xMin] && [$box yMin] < [$pin_box yMax] \
              && [$box yMax] > [$pin_box yMin] } { dict set blockers $net $inst_name/$pin }
          }
        }
      }
    }
    if { [dict size $blockers] == 0 } { error $message }
    dict for {net pin_name} $blockers {
      dict set old_length [$net getName] [special_length $net]
      $net destroySWires
      $net clearSpecial
      restore_wire $net
      dict set changed [$net getName] 1
      dict set kept [$net getName] {}
      lappend routed_nets [$net getName]
      lappend released [$net getName]
      puts "eco_metal: $pin_name shut in, [$net getName] released and routed anew"
    }
  }
  # Route again where violations are left, from the wiring that stands
  # From the third pass on, a held net in a violation is routed anew with the changed ones, where its
  # wiring lies wholly on the masks that may change.
  lassign [route_faults $eco_dir/route_drc.rpt $holders] faults joins
  for { set pass 2 } { $faults > 0 && $pass <= 8 } { incr pass } {
    note "router pass [expr { $pass - 1 }]: $faults violations left, routing again"
    if { $pass >= 3 } {
      set channel [open $eco_dir/route_drc.rpt]
      set report [read $channel]
      close $channel
      set freed 0
      # An anchor hemmed in by held wiring leaves its net in a fault pass after pass: try the next segment
      foreach name [dict keys $::fault_nets] {
        set net [$block findNet $name]
        if { $net ne "NULL" && [dict exists $::anchor_of $name] && [llength [lindex [dict get $::anchor_of $name] 3]] < 4 } {
          incr freed [move_anchor $net]
        }
      }
      foreach source [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]] {
        set net [$block findNet [string range $source 4 end]]
        if { $net ne "NULL" && [dict exists $trimmed_wiring [$net getName]] && ![$net isSpecial] \
          && [dict get $kept [$net getName]] eq {} } {
          lassign [dict get $trimmed_wiring [$net getName]] keep gained
          if { [llength $keep] > 0 && [llength $gained] > 0 } {
            if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
            hold_wiring $net $keep $gained
            dict set kept [$net getName] $keep
            note "router pass [expr { $pass - 1 }]: [$net getName] keeps its old wiring and is extended instead"
            incr freed
          }
          continue
        }
        if { $net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
        if { [dict exists $changed [$net getName]] || [string match eco_kept_* [$net getName]] } { continue }
        if { [dict exists $never_release [$net getName]] } { continue }
        set inside 1
        foreach special [$net getSWires] {
          foreach box [$special getWires] {
            set mask [expr { [$box isVia] ? [piece_mask [list via - [[$box getTechVia] getName]]] : [[$box getTechLayer] getName] }]
            if { $mask ni $::env(ECO_METAL_MASKS) } { set inside 0 }
          }
        }
        if { !$inside } { continue }
        dict set old_length [$net getName] [special_length $net]
        $net destroySWires
        $net clearSpecial
        restore_wire $net
        dict set changed [$net getName] 1
        dict set kept [$net getName] {}
        lappend routed_nets [$net getName]
        lappend released [$net getName]
        incr freed
      }
      if { $freed > 0 } {
        note "router pass [expr { $pass - 1 }]: $freed nets in violations changed their way of routing"
        global_route -critical_nets_percentage 0 -allow_congestion
      }
    }
    # A moved anchor may offer no way in either: move it again, three times at most
    for { set retry 0 } { 1 } { incr retry } {
      set route_output ""
      set command [list detailed_route -no_timing -bridge_antennas -bottom_routing_layer $bottom_layer -or_seed $pass \
        -output_drc $eco_dir/route_drc.rpt -verbose 0 -first_nets [dict values $holders] {*}$route_args]
      if { ![catch { tee -variable route_output $command } message] } { break }
      if { $retry >= 3 || [move_shut_anchors $route_output] == 0 } { error $message }
      global_route -critical_nets_percentage 0 -allow_congestion
    }
    lassign [route_faults $eco_dir/route_drc.rpt $holders] faults joins
  }
  set antennas [check_antennas]
  note "router: $faults violations, and $joins where new wiring meets the kept wiring of its own net"
  if { [llength [$block getInsts]] != $cells_before } { error "eco_metal: the router added cells" }

  # Masks of the new wiring, which ECO_METAL_MASKS must hold
  set used_masks [dict create]
  set unrouted {}
  set channel [open $eco_dir/routes.txt w]
  foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    puts $channel [list net $name]
    foreach piece [dict get $kept $name] {
      foreach step [piece_steps $piece] { puts $channel $step }
    }
    if { $name ni $routed_nets } { continue }
    if { $wire eq "NULL" } {
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } { lappend unrouted $name }
      continue
    }
    foreach piece [wire_pieces $wire] {
      if { $piece in [dict get $kept $name] } { continue }
      dict set used_masks [piece_mask $piece] 1
      foreach step [piece_steps $piece] { puts $channel $step }
    }
  }
  close $channel
  set outside {}
  foreach layer [dict keys $used_masks] {
    if { $layer ni $::env(ECO_METAL_MASKS) } { lappend outside $layer }
  }
  note "new wiring on [lsort [dict keys $used_masks]]; $faults routing violations, $antennas antenna violations in the scratch session"
  if { [llength $released] > 0 } { note "[llength $released] held nets routed anew: $released" }
  if { [llength $unrouted] > 0 } { error "eco_metal: [llength $unrouted] changed nets left unrouted, first [lindex $unrouted 0]" }
  if { [llength $outside] > 0 } { error "eco_metal: new wiring on [lsort $outside], outside $::env(ECO_METAL_MASKS)" }
  if { $faults > 0 } {
    # Score each spare by the violations on the nets of its pins, and write the spares that score a
    # quarter of the highest, and 20 or the highest at least, to hot.txt for the mapping to pass over,
    # because the violations gather where the new gates sit among held wiring
    set channel [open $eco_dir/route_drc.rpt]
    set report [read $channel]
    close $channel
    set scores [dict create]
    foreach source [regexp -all -inline {net:[^ \n]+} $report] {
      set name [string range $source 4 end]
      if { [dict exists $holders $name] } { set name [dict get $holders $name] }
      set net [$block findNet $name]
      if { $net eq "NULL" || [regexp {^spare_g[0-9]+_(lo|tiehi)_} $name] } { continue }
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if { [string match spare_* $inst_name] } { dict incr scores $inst_name }
      }
    }
    set highest 0
    dict for {inst_name score} $scores { set highest [expr { max($highest, $score) }] }
    set hot {}
    dict for {inst_name score} $scores {
      if { $score >= min(20, $highest) && $score * 4 >= $highest } { lappend hot $inst_name }
    }
    if { [llength $hot] > 0 } {
      set channel [open $eco_dir/hot.txt w]
      puts $channel [join [lsort $hot] "\n"]
      close $channel
      note "spares among the violations: [lsort $hot]"
    }
    error "eco_metal: $faults routing violations left"
  }
  # Detours: a released net longer by half again and by 100 um stays held in the next attempt, and the
  # spares on a layout net that gained more than 300 um of wire are passed over, because either slowed
  # the code ceiling's paths by up to 2 ns (run eco-clamp-1)
  set detoured {}
  set far_spares {}
  foreach name $routed_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getWire] eq "NULL" || ![dict exists $old_length $name] } { continue }
    set before [dict get $old_length $name]
    set after [pieces_length [wire_pieces [$net getWire]]]
    if { $name in $released } {
      if { $after > 1.5 * $before && $after - $before > 100000 } {
        lappend detoured $name
        note "detour: $name, released, [expr { $before / 1000 }] um before, [expr { $after / 1000 }] um routed"
      }
    } elseif { ![dict exists $new_net $name] } {
      # Kept wiring lies on the holder net, so the net's own wire is new
      set added [expr { [llength [dict get $kept $name]] > 0 ? $after : $after - $before }]
      if { $added > 300000 } {
        foreach iterm [$net getITerms] {
          if { [string match spare_* [[$iterm getInst] getName]] } { lappend far_spares [[$iterm getInst] getName] }
        }
        note "detour: $name, a layout net, gained [expr { $added / 1000 }] um"
      }
    }
  }
  if { [llength $detoured] > 0 || [llength $far_spares] > 0 } {
    set channel [open $eco_dir/held_new.txt w]
    puts $channel [join $detoured "\n"]
    close $channel
    set channel [open $eco_dir/hot.txt w]
    puts $channel [join [lsort -unique $far_spares] "\n"]
    close $channel
    error "eco_metal: [llength $detoured] released nets detoured, [llength [lsort -unique $far_spares]] spares too far from a layout net"
  }
  note "changed nets routed in [expr { [clock seconds] - $started }] s"
  exit 0
}

# Splice the routed wiring into the patched layout
# Each net of routes.txt takes its kept pieces and its new wiring, and every other net keeps its own.
if { [env_var_equals ECO_METAL_STEP splice] } {
  file delete $eco_dir/antenna_pins.txt
  read_db $eco_dir/patched.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set changed [dict create]
  foreach line [read_lines $eco_dir/changed_nets.txt] { dict set changed [lindex $line 0] 1 }
  set encoder [odb::dbWireEncoder]
  set net ""
  set spliced {}
  foreach line [read_lines $eco_dir/routes.txt] {
    set rest [lrange $line 1 end]
    switch [lindex $line 0] {
      net {
        if { $net ne "" } { $encoder end }
        set name [lindex $rest 0]
        set net [must [$block findNet $name] "net $name"]
        if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
        $encoder begin [odb::dbWire_create $net]
        lappend spliced $name
      }
      path { new_path $encoder {*}$rest }
      point { $encoder addPoint {*}$rest }
      via { $encoder addTechVia [must [$tech findVia [lindex $rest 0]] "via [lindex $rest 0]"] }
      rect { $encoder addRect {*}$rest }
      default { error "eco_metal: unknown routes line $line" }
    }
  }
  if { $net ne "" } { $encoder end }
  foreach name [dict keys $changed] {
    if { $name ni $spliced } { error "eco_metal: changed net $name has no wiring in routes.txt" }
  }
  # Antenna rules on the joined wiring, which the scratch session saw only in parts
  # The gate pins of a violation are written to antenna_pins.txt, for spare diodes beside them.
  set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
  if { $antennas > 0 } {
    set channel [open $eco_dir/antenna.rpt]
    set net_name ""
    set pin_name ""
    set pins [dict create]
    while { [gets $channel line] >= 0 } {
      if { [regexp {^Net:\s+(\S+)} $line -> net_name] } { continue }
      if { [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name] } { continue }
      if { [string match *VIOLATED* $line] } { dict set pins [list $net_name $pin_name] 1 }
    }
    close $channel
    set channel [open $eco_dir/antenna_pins.txt w]
    foreach pin [dict keys $pins] { puts $channel $pin }
    close $channel
    note "$antennas antenna violations on the spliced layout, at [dict size $pins] gate pins"
    exit 4
  }
  write_db $::env(ECO_RESULT)
  note "nets rerouted: [llength $spliced], of them [expr { [llength $spliced] - [dict size $changed] }] held nets routed anew"
  note "$design: metal-only ECO written to $::env(ECO_RESULT) in [expr { [clock seconds] - $started }] s"
  exit 0
}

error "eco_metal: ECO_METAL_STEP must be apply, route or splice"
