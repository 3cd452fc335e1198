# Top pin placement

source [file dirname [info script]]/plan.tcl

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# Centre x of a macro pin, in the macro's own frame
proc master_pin_x { master_name pin } {
  set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [plan_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

# Pixel ports straight above their lane's pins
# Port pixN_s feeds pin pix_s of lane N, which lies at the same x on the lane's north edge.
set index 0
foreach lane [plan_instances oac_lane] {
  foreach port [port_names "pix${index}_*"] {
    set pin [regsub "^pix${index}_" $port pix_]
    set x [expr { [plan_lane_x $index] + [master_pin_x oac_lane $pin] }]
    place_pin -pin_name $port -layer Metal2 -location [list $x $plan(die_uy)] -force_to_die_boundary
  }
  incr index
}

# Serial link straight under the PHY's pins
foreach port [concat [port_names {sd_p\[*}] [port_names {sd_n\[*}]] {
  set x [expr { $plan(phy_x) + [master_pin_x sd_link_tx $port] }]
  place_pin -pin_name $port -layer Metal2 -location [list $x 0] -force_to_die_boundary
}

# AHB-Lite, clocks, resets and test on the west edge of the strip
set west_pins [concat [port_names h*] irq clk rst_n test_mode scan_en [port_names {scan_in\[*}] [port_names {scan_out\[*}]]
set_io_pin_constraint -pin_names $west_pins -region left:$plan(core_ly)-[expr { $plan(lane_y) - $plan(channel) }]
