# Buffers at the top's ports

source [file dirname [info script]]/plan.tcl
set port_block [ord::get_db_block]
set strip_top [expr { round($plan(lane_y) * $plan_dbu) }]
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::port_width [$port_master getWidth]
set site [[lindex [$port_block getRows] 0] getSite]
set ::site_width [$site getWidth]
set ::row_step [expr { round($plan(row_height) * $plan_dbu) }]
set ::band_ly [expr { round($plan(band_ly) * $plan_dbu) }]
set ::pin_pitch [expr { round(0.96 * $plan_dbu) }]

# Westmost pixel pin of each lane
# Pins stand 0.96 um apart and a buffer is 3.84 um wide, so the pins take the band's four rows in turn.
foreach lane [plan_instances oac_lane] {
  set xs {}
  foreach iterm [$lane getITerms] {
    if { [string match pix_* [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  set ::first_pin([$lane getName]) [tcl::mathfunc::min {*}$xs]
}

proc band_location { iterm } {
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set slot [expr { round(double($x - $::first_pin([[$iterm getInst] getName])) / $::pin_pitch) % $::plan(band_rows) }]
  set core_lx [[[ord::get_db_block] getCoreArea] xMin]
  set origin [expr { $core_lx + round(double($x - $::port_width / 2 - $core_lx) / $::site_width) * $::site_width }]
  set y [expr { $::band_ly + $slot * $::row_step }]
  set index [expr { round(double($y - [[[ord::get_db_block] getCoreArea] yMin]) / $::row_step) }]
  return [list $origin $y [expr { $index % 2 == 0 ? "R0" : "MX" }]]
}

# Buffer every port here, because the stock port buffering is off at this level
set port_count 0
set band_count 0
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  # Skip the clocks
  if { [$bterm getName] in { clk hclk } } { continue }
  set unbuffered 0
  set serial 0
  set lane_pin ""
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![string match sg13g2_buf_* $master] } { set unbuffered 1 }
    if { $master eq "sd_link_tx" } { set serial 1 }
    if { $master eq "oac_lane" } { set lane_pin $iterm }
  }
  # Skip the PHY's analog serial pins, and ports whose nets reach only buffers and so have one already
  if { !$unbuffered || $serial } { continue }
  set north [expr { [[$bterm getBBox] yMin] >= $strip_top }]
  if { $north && $lane_pin eq "" } {
    utl::error FLW 837 "Port [$bterm getName] on the north edge reaches no lane pin."
  }

  # Insert the buffer between the port and the rest of its net
  # The port keeps its net, whose name the netlist gives the port, and the cells move to the new one.
  # A chain's port buffer, where a chain ends on a port register, stays on the port's side.
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $port_block $port_master "port_buffer_$name"]
  set inner [odb::dbNet_create $port_block "port_buffer_${name}_net"]
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] isDoNotTouch] } { continue }
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }

  # Place it in the band under the pin, or at the pin in the strip
  # A pixel port's buffer stands in line with the lane's pin, so both of its wires run straight north to south.
  if { $north } {
    lassign [band_location $lane_pin] x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    [$port_block findGroup north_band] addInst $buffer
    incr band_count
    # Keep repair off a pixel input's nets on both sides of its buffer. The lane's own hold buffers cover
    # the inputs' earliest arrival, -0.1 ns, which its sign-off checks, but the flow's hold margin of 0.1 ns
    # asked for more: a hold buffer on the route to the lane was legalized up to 1 mm away (1.6 ns over
    # the budget at u_lane2/pix_g[3]), and one ahead of the band buffer added 0.67 ns (u_lane3/pix_r[1]).
    if { [$bterm getIoType] eq "INPUT" } {
      $net setDoNotTouch 1
      $inner setDoNotTouch 1
    }
  } else {
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  # Keep it from timing repair, which would otherwise take it out again where the port has slack
  $buffer setDoNotTouch 1
  incr port_count
}
global_connect
utl::info FLW 835 "Port buffers: $port_count ports, $band_count of them in the north band."
