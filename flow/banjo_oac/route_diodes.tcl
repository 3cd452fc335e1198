# Antenna diodes at the lanes' inputs

set diode_block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

# Add a diode at every lane input driven by a cell of the strip
# The router's antenna check sees a lane pin's gate area from Metal4 only, so it passes long Metal3 wires
# to the far lanes that the sign-off refuses (ratios up to 1,230 against 200). The diodes go in after
# global routing and its repairs, which would otherwise cut a buffer in between.
global_route -start_incremental
foreach lane [$diode_block getInsts] {
  if { [[$lane getMaster] getName] ne "oac_lane" } { continue }
  foreach iterm [$lane getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } { continue }

    # A pixel input runs straight from its buffer in the north band, about 20 um, and needs no diode.
    # Diodes that joined the band were legalized up to 1.1 mm from their pins, and the detour cost the
    # pixel inputs' budget 0.15 ns (run top-route-6).
    if { [[$driver getInst] getGroup] ne "NULL" } { continue }

    # A tied edge input, some 30 um of wire from its tie cell in the side margin, needs none.
    if { [[[$driver getInst] getMaster] getName] in { sg13g2_tielo sg13g2_tiehi } } { continue }

    # Place the diode at the pin; legalization moves it to the nearest row
    incr diode_count
    set diode [odb::dbInst_create $diode_block $diode_master "lane_diode_$diode_count"]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
global_connect
detailed_placement
check_placement

# Band region no longer needed
# Every cell of the band is placed now. OpenROAD's check_placement stops with an index out of range
# on a region in rows that far north of the strip's, so the region goes before the layout is written.
set band_group [$diode_block findGroup north_band]
if { $band_group ne "NULL" } {
  foreach inst [$band_group getInsts] { $band_group removeInst $inst }
  odb::dbGroup_destroy $band_group
}
set band_region [$diode_block findRegion north_band]
if { $band_region ne "NULL" } { odb::dbRegion_destroy $band_region }
global_route -end_incremental
utl::info FLW 836 "Antenna diodes at lane inputs: $diode_count."
