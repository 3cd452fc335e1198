# Lower routing layers for the lanes' tied edge inputs

# The unused edge inputs of lanes 0 and 3 are tied in the strip and run 1,300 um up the 10 um side
# channels to their pins. Their diodes stand in the strip, and a route that joins a diode on Metal5
# leaves the Metal4 wire up the channel unprotected while Metal4 is made (sign-off antenna ratios up to
# 1,533 against 200). Such nets keep to Metal2 to Metal4, so that every diode joins them below.
# set_net_routing is the router's own command.
set edge_block [ord::get_db_block]
set edge_nets {}
foreach lane [$edge_block getInsts] {
  if { [[$lane getMaster] getName] ne "oac_lane" } { continue }
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } { continue }
    set pin [$iterm getBBox]
    if { [$pin xMin] > [$box xMin] + 1000 && [$pin xMax] < [$box xMax] - 1000 } { continue }
    lappend edge_nets [$net getName]
  }
}
if { [llength $edge_nets] > 0 } {
  set_net_routing -layers Metal2-Metal4 [get_nets $edge_nets]
}
utl::info FLW 837 "Edge inputs kept to Metal2 to Metal4: [llength $edge_nets] nets."

# The repair at global routing goes on to the ends within reach
source [file join [file dirname [info script]] repair_reach.tcl]
