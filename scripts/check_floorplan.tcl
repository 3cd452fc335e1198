# Floorplan and scan check of a placed level

# Count failures
set failures 0
proc fail { text } {
  puts "check_floorplan: FAIL $text"
  incr ::failures
}
proc pass { text } {
  puts "check_floorplan: pass $text"
}

# Misses listed in the pending file of CHECK_PENDING stay open instead of failing
set listed {}
if { [info exists ::env(CHECK_PENDING)] } {
  set channel [open $::env(CHECK_PENDING)]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^([A-Za-z0-9_]+)\s+\S} $line -> key] } { lappend listed $key }
  }
  close $channel
}
proc fail_or_open { key text } {
  if { $key in $::listed } {
    puts "check_floorplan: OPEN $text (listed as $key)"
  } else {
    fail "$text"
  }
}

# Targets of the level in CHECK_LEVEL (oac_lane or banjo_oac)
set level $::env(CHECK_LEVEL)

# A routed layout in CHECK_ROUTED is checked for what it delivers
# Its chains pass through hold buffers, and its database no longer holds the routing obstructions, so
# chains and obstructions are checked on the placed design only.
set routed [expr { [info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1" }]
set utilization_band { 50.0 62.0 }
set keepout 15.0
array set top_layer { oac_lane Metal5 banjo_oac TopMetal1 }
array set supply_layer { oac_lane TopMetal1 banjo_oac TopMetal2 }
array set own_chains { oac_lane { 0 1 2 3 } banjo_oac { 16 17 18 19 } }
set lane_facing { u_state_r east u_state_g west u_state_b east u_rowbuf west }
set lane_sides { {pix_*} north {west_*} west {east_*} east {*} south }
set top_sides { {pix*} north {sd_*} south {VDDA} south {VDD} west_east {VSS} west_east {*} west }
set max_channel 25.0

# Flow settings from the level's config.mk in CHECK_CONFIG
set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel
foreach name { CORE_AREA MAX_ROUTING_LAYER } {
  if { ![dict exists $settings $name] } { fail "the flow settings lack $name" }
}

# Design from CHECK_LEFS (technology LEF first) and CHECK_DEF
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { double($value) / $::dbu }] }
set die [$block getDieArea]

# Routing layers of the flow and of the ports
if { [dict exists $settings MAX_ROUTING_LAYER] } {
  set layer [dict get $settings MAX_ROUTING_LAYER]
  if { $layer ne $top_layer($level) } {
    fail "signals route up to $layer, the target is $top_layer($level)"
  } else {
    pass "signals route up to $layer"
  }
}
set highest [[[ord::get_db_tech] findLayer $top_layer($level)] getRoutingLevel]
set wrong_layer 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [[$box getTechLayer] getRoutingLevel]
      if { [$bterm getSigType] in { POWER GROUND } } {
        if { [[$box getTechLayer] getName] ne $supply_layer($level) && $level eq "oac_lane" } {
          fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName], not $supply_layer($level)"
          incr wrong_layer
        }
      } elseif { $pin_level > $highest } {
        fail "port [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer($level)"
        incr wrong_layer
      }
    }
  }
}
# Routed shapes of a net as { layer xMin yMin xMax yMax }, a via's layer given as "via"
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes { net } {
  set shapes {}
  if { [$net getWire] eq "NULL" } { return $shapes }
  $::path_iterator begin [$net getWire]
  while { [$::path_iterator getNextPath $::wire_path] } {
    while { [$::path_iterator getNextShape $::path_shape] } {
      set shape [$::path_shape cget -shape]
      set layer [expr { [$shape isVia] ? "via" : [[$shape getTechLayer] getName] }]
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
set routed_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } { continue }
  incr routed_nets
  foreach shape [wire_shapes $net] {
    set layer [lindex $shape 0]
    if { $layer ne "via" && [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $highest } {
      fail "net [$net getName] has wire on $layer"
      incr wrong_layer
      break
    }
  }
}
puts "check_floorplan: $routed_nets routed signal nets"
if { $routed && $routed_nets == 0 } { fail "no signal net is routed in $::env(CHECK_DEF)" }
if { $wrong_layer == 0 } { pass "ports and wires stay on their layers" }

# Utilization: cells and macros over the core less the partitions
lassign [dict get $settings CORE_AREA] core_lx core_ly core_ux core_uy
set area [expr { ($core_ux - $core_lx) * ($core_uy - $core_ly) }]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getName] eq "oac_lane" } {
    set area [expr { $area - $size }]
  } elseif { ![$master isFiller] && [$master getType] ni { CORE_WELLTAP CORE_SPACER } } {
    set used [expr { $used + $size }]
  }
}
set utilization [expr { 100.0 * $used / $area }]
lassign $utilization_band low high
if { $level eq "banjo_oac" } {
  # The 56% start applies to the partition; the top's outline follows from the lanes, channels, band and strip
  pass [format "own utilization %.1f%%, a figure only" $utilization]
} elseif { $utilization < $low || $utilization > $high } {
  fail_or_open floorplan_utilization_$level [format "utilization %.1f%% lies outside %.0f to %.0f%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Side of the die that a point is nearest
proc edge_of { x y } {
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set best ""
  foreach { side distance } $distances {
    if { $best eq "" || $distance < $best_distance } {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

# Pin sides by interface
set sides [expr { $level eq "oac_lane" ? $lane_sides : $top_sides }]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { $level eq "oac_lane" && [$bterm getSigType] in { POWER GROUND } } { continue }
  foreach { pattern side } $sides {
    if { [string match $pattern $name] } { break }
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set edge [edge_of [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    # A supply strap is a pin over its whole length; it counts by the edges that it reaches.
    if { $side eq "west_east" } {
      set edge [expr { [$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] ? "west_east" : $edge }]
    }
    if { $edge ne $side } {
      if { $misplaced < 20 } { fail "port $name lies on the $edge edge, not $side" }
      incr misplaced
    }
  }
}
if { $misplaced == 0 } { pass "every port on its side" } else { fail "$misplaced ports off their side" }

# Macro orientation by the side that its signal pins face
proc facing { inst } {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } { continue }
    set pin [$iterm getBBox]
    set x [expr { $x + ([$pin xMin] + [$pin xMax]) / 2.0 }]
    set y [expr { $y + ([$pin yMin] + [$pin yMax]) / 2.0 }]
    incr count
  }
  set x [expr { $x / $count }]
  set y [expr { $y / $count }]
  set distances [list west [expr { $x - [$box xMin] }] east [expr { [$box xMax] - $x }] \
    south [expr { $y - [$box yMin] }] north [expr { [$box yMax] - $y }]]
  set best ""
  foreach { side distance } $distances {
    if { $best eq "" || $distance < $best_distance } {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}
set macros {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } { lappend macros $inst }
}
if { $level eq "oac_lane" } {
  foreach { wrapper side } $lane_facing {
    set found 0
    foreach inst $macros {
      if { ![string match "${wrapper}.*" [$inst getName]] } { continue }
      set found 1
      set orient [$inst getOrient]
      if { $orient ni { R90 R270 MXR90 MYR90 } } {
        fail "$wrapper is $orient, not turned into a column"
      } elseif { [facing $inst] ne $side } {
        fail "$wrapper ($orient) faces [facing $inst], not $side"
      } else {
        pass "$wrapper is $orient, pins $side"
      }
    }
    if { !$found } { fail "no macro of $wrapper" }
  }
} else {
  foreach inst $macros {
    if { [facing $inst] ne "north" } {
      fail "[$inst getName] ([$inst getOrient]) faces [facing $inst], not north"
    } else {
      pass "[$inst getName] ([$inst getOrient]) faces north"
    }
  }
}

# Top: lanes in panel order along the north edge, channels within the limit
if { $level eq "banjo_oac" } {
  set lanes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "oac_lane" } { lappend lanes $inst }
  }
  set lanes [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $lanes]
  set previous ""
  foreach lane $lanes {
    set box [$lane getBBox]
    if { [um [expr { [$die yMax] - [$box yMax] }]] > $max_channel } {
      fail "[$lane getName] stands [um [expr { [$die yMax] - [$box yMax] }]] um from the north edge"
    }
    if { $previous ne "" } {
      set gap [um [expr { [$box xMin] - [$previous xMax] }]]
      if { $gap < 0 || $gap > $max_channel } {
        fail [format "channel of %.2f um before [$lane getName]" $gap]
      }
    }
    set previous $box
  }
  if { [llength $lanes] == 4 } { pass "four lanes west to east in a row" } else { fail "[llength $lanes] lanes" }
}

# Top: PHY keep-out
if { $level eq "banjo_oac" } {
  set phy ""
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "sd_link_tx" } { set phy $inst }
  }
  if { $phy eq "" } {
    fail "no PHY"
  } else {
    set box [$phy getBBox]
    set grow [expr { round($keepout * $dbu) }]
    set ring_lx [expr { [$box xMin] - $grow }]
    set ring_ux [expr { [$box xMax] + $grow }]
    set ring_ly [$die yMin]
    set ring_uy [expr { [$box yMax] + $grow }]
    proc in_ring { b } {
      upvar ring_lx lx ring_ux ux ring_ly ly ring_uy uy
      return [expr { [$b xMin] < $ux && [$b xMax] > $lx && [$b yMin] < $uy && [$b yMax] > $ly }]
    }
    set phy_nets {}
    foreach iterm [$phy getITerms] {
      if { [$iterm getNet] ne "NULL" } { lappend phy_nets [[$iterm getNet] getName] }
    }
    set intruders 0
    foreach inst [$block getInsts] {
      if { $inst eq $phy || [[$inst getMaster] isFiller] } { continue }
      if { [in_ring [$inst getBBox]] } {
        if { $intruders < 10 } { fail "cell [$inst getName] lies in the PHY keep-out" }
        incr intruders
      }
    }
    foreach bterm [$block getBTerms] {
      if { [in_ring [$bterm getBBox]] && [[$bterm getNet] getName] ni $phy_nets } {
        fail "port [$bterm getName] lies in the PHY keep-out"
        incr intruders
      }
    }
    set routed_intruders 0
    foreach net [$block getNets] {
      if { [$net getSigType] ne "SIGNAL" || [$net getName] in $phy_nets || [$net getWire] eq "NULL" } { continue }
      foreach shape [wire_shapes $net] {
        lassign $shape layer xl yl xh yh
        if { $xl < $ring_ux && $xh > $ring_lx && $yl < $ring_uy && $yh > $ring_ly } {
          if { $routed_intruders < 20 } {
            fail [format "net [$net getName] is routed in the PHY keep-out, $layer at (%.2f %.2f) (%.2f %.2f)" \
              [um $xl] [um $yl] [um $xh] [um $yh]]
          }
          incr routed_intruders
          break
        }
      }
    }
    if { $routed_intruders > 0 } {
      fail "$routed_intruders signal nets are routed in the PHY keep-out"
      incr intruders $routed_intruders
    }
    # Only the PHY's own TopMetal2 straps may cross the keep-out.
    foreach net [$block getNets] {
      if { [$net getSigType] ni { POWER GROUND } } { continue }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if { ![in_ring $shape] } { continue }
          if { [$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2" || [$net getName] ni $phy_nets } {
            fail "grid shape of [$net getName] lies in the PHY keep-out"
            incr intruders
            break
          }
        }
      }
    }
    # Placement blockage and routing obstructions, as the placed top holds them
    # Every routing layer is closed in the keep-out from the die edge up, but Metal2 above and below the PHY,
    # where its data and serial pins leave it.
    if { !$routed } {
      set blocked 0
      foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if { [$b xMin] <= $ring_lx && [$b xMax] >= $ring_ux && [$b yMin] <= $ring_ly && [$b yMax] >= $ring_uy } { set blocked 1 }
      }
      if { !$blocked } { fail "no placement blockage covers the PHY keep-out" ; incr intruders }
      set pieces [list \
        west [list $ring_lx $ring_ly [$box xMin] $ring_uy] \
        east [list [$box xMax] $ring_ly $ring_ux $ring_uy] \
        north [list [$box xMin] [$box yMax] [$box xMax] $ring_uy]]
      if { [$box yMin] > $ring_ly } {
        lappend pieces south [list [$box xMin] $ring_ly [$box xMax] [$box yMin]]
      }
      foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 } {
        foreach { side piece } $pieces {
          if { $layer eq "Metal2" && $side in { north south } } { continue }
          lassign $piece lx ly ux uy
          set covered 0
          foreach obstruction [$block getObstructions] {
            set b [$obstruction getBBox]
            if { [[$b getTechLayer] getName] eq $layer && [$b xMin] <= $lx && [$b yMin] <= $ly && [$b xMax] >= $ux && [$b yMax] >= $uy } {
              set covered 1
            }
          }
          if { !$covered } {
            fail [format "$layer is open in the $side part of the PHY keep-out, (%.2f %.2f) (%.2f %.2f)" [um $lx] [um $ly] [um $ux] [um $uy]]
            incr intruders
          }
        }
      }
    }
    if { $intruders == 0 } {
      pass [format "PHY keep-out from the die edge up to %.2f um holds nothing but the PHY's own nets and straps" [um $ring_uy]]
    }
  }
}

# Scan chains, traced from each scan input through buffers and flops to its scan output
# Scan data pins and scan outputs that a net reaches through buffers and inverters alone
proc chain_reach { net } {
  set pins {}
  set ports {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net eq "NULL" || [lsearch -exact $seen $net] >= 0 } { continue }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [string match {scan_out\[*} [$bterm getName]] } { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend pins $iterm
      } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
        foreach pin [$inst getITerms] {
          if { [$pin isOutputSignal] } { lappend queue [$pin getNet] }
        }
      }
    }
  }
  return [list $pins $ports]
}
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set through [$inst findITerm CLK]
    if { $through eq "NULL" } {
      set inputs {}
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] } { lappend inputs $pin }
      }
      if { [llength $inputs] != 1 } { return "" }
      set through [lindex $inputs 0]
    }
    set net [$through getNet]
  }
  return ""
}
if { $routed } {
  puts "check_floorplan: chains not traced on the routed layout"
  set own_chains($level) {}
}
foreach bit $own_chains($level) {
  set start [$block findBTerm "scan_in\[$bit\]"]
  if { $start eq "NULL" } {
    fail "no port scan_in\[$bit\]"
    continue
  }
  set net [$start getNet]
  set flops 0
  set domains {}
  set last ""
  set outcome ""
  while { $outcome eq "" } {
    lassign [chain_reach $net] pins ports
    if { "scan_out\[$bit\]" in $ports && [llength $pins] == 0 } {
      set outcome end
    } elseif { [llength $pins] == 1 && [llength $ports] == 0 } {
      set inst [[lindex $pins 0] getInst]
      set last $inst
      incr flops
      set domain [clock_root [$inst findITerm CLK]]
      if { $domain ni $domains } { lappend domains $domain }
      set net [[$inst findITerm Q] getNet]
      if { $flops > 100000 } { set outcome loop }
    } else {
      set outcome "branches to [llength $pins] scan inputs and the ports {$ports}"
    }
  }
  if { $outcome ne "end" } {
    fail "chain $bit breaks after $flops flops: $outcome"
  } elseif { $flops == 0 } {
    fail "chain $bit holds no flop"
  } elseif { [llength $domains] != 1 } {
    fail "chain $bit spans the clock domains $domains"
  } elseif { [regexp {\.first_stage} [$last getName]] } {
    fail "chain $bit ends on the synchronizer stage [$last getName]"
  } else {
    pass "chain $bit: $flops flops on [lindex $domains 0]"
  }
}

# Scan enable through a buffer tree: the port itself drives no more than the PDK's fanout limit
set enable [$block findBTerm scan_en]
if { $enable eq "NULL" || [$enable getNet] eq "NULL" } {
  fail "no scan_en port"
} else {
  set sinks [llength [[$enable getNet] getITerms]]
  if { $sinks > 8 } {
    fail "scan_en drives $sinks pins straight from its port"
  } else {
    pass "scan_en reaches its flops through buffers ($sinks pins on the port's net)"
  }
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
