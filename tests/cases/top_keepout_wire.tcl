# Routed top with one signal wire under the PHY

# Final top from CASE_LEFS and CASE_DEF
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set phy ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sd_link_tx" } { set phy $inst }
}
if { $phy eq "" } {
  puts "top_keepout_wire: no PHY in $::env(CASE_DEF)"
  exit 1
}
set box [$phy getBBox]
if { [$box yMin] <= [$die yMin] } {
  puts "top_keepout_wire: the PHY stands on the die edge, so there is no strip below it"
  exit 1
}

# Pick the first routed signal net that is not the PHY's
set phy_nets {}
foreach iterm [$phy getITerms] {
  if { [$iterm getNet] ne "NULL" } { lappend phy_nets [[$iterm getNet] getName] }
}
set victim ""
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getName] ni $phy_nets } {
    set victim $net
    break
  }
}
if { $victim eq "" } {
  puts "top_keepout_wire: no routed signal net in $::env(CASE_DEF)"
  exit 1
}

# Add a Metal3 segment across the strip between the die edge and the PHY, for CASE_OUT
set y [expr { ([$die yMin] + [$box yMin]) / 2 }]
set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath [[ord::get_db_tech] findLayer Metal3] ROUTED
$encoder addPoint [expr { [$box xMin] + 20000 }] $y
$encoder addPoint [expr { [$box xMin] + 60000 }] $y
$encoder end
write_def $::env(CASE_OUT)
puts "top_keepout_wire: wrote $::env(CASE_OUT) with a Metal3 wire of [$victim getName] at y [expr { double($y) / [$block getDbUnitsPerMicron] }] um"
