# Buffers at the top's ports

# The stock port buffering is off at this level, because the pixel ports on the north edge run
# straight to the lanes' pins across the channel, where the top has no rows. Every port in the
# southern strip gets a buffer of its own at its pin here, but for the PHY's analog serial pins. A
# port whose net reaches only buffers already has one. The buffers are kept from timing repair, which
# would otherwise take them out again where a port has slack.
source [file dirname [info script]]/plan.tcl
set port_block [ord::get_db_block]
set strip_top [expr { round($plan(lane_y) * $plan_dbu) }]
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_count 0
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  if { [$bterm getName] in { clk hclk } } { continue }
  if { [[$bterm getBBox] yMin] >= $strip_top } { continue }
  set unbuffered 0
  set serial 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![string match sg13g2_buf_* $master] } { set unbuffered 1 }
    if { $master eq "sd_link_tx" } { set serial 1 }
  }
  if { !$unbuffered || $serial } { continue }

  # Insert the buffer between the port and the rest of its net
  # The port keeps its net, whose name the netlist gives the port, and the cells move to the new one.
  # A chain's port buffer, where a chain ends on a port register, stays on the port's side.
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $port_block $port_master "port_buffer_$name"]
  set inner [odb::dbNet_create $port_block "port_buffer_${name}_net"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] isDoNotTouch] } { continue }
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] isDoNotTouch] } { continue }
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  $buffer setDoNotTouch 1
  incr port_count
}
global_connect
utl::info FLW 835 "Port buffers: $port_count ports."
