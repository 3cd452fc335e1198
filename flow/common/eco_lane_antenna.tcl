# Antenna model of the lane's pins for an ECO on the routed top
# The lane's abstract gives each input's gate area and each output's diffusion area on one layer only
# (Metal4 for most inputs, Metal5 for outputs), so the router's antenna check counts a lane input's gate
# from that layer up. A net that the ECO re-laid into a lane input then passed it with 253 um of Metal3
# on the pin's side of a Metal4 hop, while sign-off, which reads the lane flat, found a ratio of 594
# against 200 (net5552 at u_lane0/rate_rsp_data[16], run eco-spares-2). Here each lane input takes its
# gate area on every layer, so that the check and repair_antennas see such a net, and each lane output
# its diffusion area on every layer, since the driving lane's transistors discharge the nets between
# lanes, which sign-off passes. The change is to the session's copy of the lane master; the lane's own
# views stay as written.
#
# Sourced in the functional ECO before its routing, and as the repair's hook before global routing, where
# it also sources the project's hook of that step (PROJECT_PRE_GLOBAL_ROUTE_TCL).

if { [info exists ::env(PROJECT_PRE_GLOBAL_ROUTE_TCL)] && $::env(PROJECT_PRE_GLOBAL_ROUTE_TCL) ne "" } {
  source $::env(PROJECT_PRE_GLOBAL_ROUTE_TCL)
}

proc lane_antenna_model { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "lane_antenna: no master $master_name in the database"
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } { continue }
    if { [$mterm getIoType] eq "INPUT" } {
      set model [$mterm getDefaultAntennaModel]
      if { $model eq "NULL" } { continue }
      set area 0.0
      set anywhere 0
      foreach entry [$model getGateArea] {
        set area [expr { max($area, [lindex $entry 0]) }]
        if { [lindex $entry 1] eq "NULL" } { set anywhere 1 }
      }
      if { $area > 0 && !$anywhere } {
        $model addGateAreaEntry $area NULL
        incr inputs
      }
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      set area 0.0
      set anywhere 0
      foreach entry [$mterm getDiffArea] {
        set area [expr { max($area, [lindex $entry 0]) }]
        if { [lindex $entry 1] eq "NULL" } { set anywhere 1 }
      }
      if { $area > 0 && !$anywhere } {
        $mterm addDiffAreaEntry $area NULL
        incr outputs
      }
    }
  }
  puts "lane_antenna: $master_name: gate area on every layer at $inputs inputs, diffusion area at $outputs outputs"
  return [list $inputs $outputs]
}

lane_antenna_model oac_lane
