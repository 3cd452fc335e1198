# PHY supplies across its keep-out

source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set phy [lindex [plan_instances sd_link_tx] 0]
proc dbu { value } {
  return [expr { round($value * $::plan_dbu) }]
}

# Bars of one PHY supply pin, in the top's frame
proc phy_bars { phy pin } {
  set bars {}
  set transform [$phy getTransform]
  foreach mpin [[[$phy getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $bars
}

# Special wire of a net, made if missing
proc supply_wire { net } {
  set wires [$net getSWires]
  if { [llength $wires] > 0 } { return [lindex $wires 0] }
  return [odb::dbSWire_create $net ROUTED]
}

# VDD and VSS: each bar runs out on both sides to the end of the strip's strap at its height
foreach name { VDD VSS } {
  set net [$block findNet $name]
  set wire [supply_wire $net]
  foreach bar [phy_bars $phy $name] {
    lassign $bar x1 y1 x2 y2
    set west_end ""
    set east_end ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] ne $tm2 || [$box yMin] > $y1 || [$box yMax] < $y2 } { continue }
        if { [$box xMax] < $x1 && ($west_end eq "" || [$box xMax] > $west_end) } { set west_end [$box xMax] }
        if { [$box xMin] > $x2 && ($east_end eq "" || [$box xMin] < $east_end) } { set east_end [$box xMin] }
      }
    }
    if { $west_end eq "" || $east_end eq "" } {
      utl::error FLW 840 "No strip strap of $name meets the PHY bar at y [plan_um $y1] um."
    }
    odb::dbSBox_create $wire $tm2 [expr { $west_end - [dbu 1.0] }] $y1 $x1 $y2 STRIPE
    odb::dbSBox_create $wire $tm2 $x2 $y1 [expr { $east_end + [dbu 1.0] }] $y2 STRIPE
  }
}

# VDDA: its own strap from the bar into the west band of the keep-out, down to a block pin on the south edge
set vdda [$block findNet VDDA]
$vdda setSpecial
$vdda setSigType POWER
set wire [supply_wire $vdda]
lassign [lindex [phy_bars $phy VDDA] 0] x1 y1 x2 y2
set riser_lx [dbu [expr { $plan(keepout_lx) + 2.5 }]]
set riser_ux [dbu [expr { $plan(phy_x) - 2.5 }]]
odb::dbSBox_create $wire $tm2 $riser_lx $y1 $x1 $y2 STRIPE
odb::dbSBox_create $wire $tm2 $riser_lx 0 $riser_ux $y2 STRIPE
set port [$block findBTerm VDDA]
if { $port eq "NULL" } { set port [odb::dbBTerm_create $vdda VDDA] }
$port setIoType INOUT
$port setSigType POWER
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $tm2 $riser_lx 0 $riser_ux [dbu 2.0]
$pin setPlacementStatus FIRM
utl::info FLW 841 "PHY supplies joined across the keep-out; VDDA pin on the south edge."
