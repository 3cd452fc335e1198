# Antenna diodes at the lane's edge inputs

set edge_block [ord::get_db_block]
set edge_master [[ord::get_db] findMaster sg13g2_antennanp]
set edge_count 0

# Add a diode beside each west and east input pin
# At the top, the tied edge inputs of lanes 0 and 3 run up to 4 mm through the die's side margins,
# where no row can hold a diode, and a wire that reached such a pin before its diode broke the antenna
# rule (run closure-2). A diode inside the lane protects the pin however the top routes to it.
global_route -start_incremental
foreach bterm [$edge_block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" } { continue }
  set name [$bterm getName]
  if { ![string match west_in_* $name] && ![string match east_in_* $name] } { continue }
  set net [$bterm getNet]
  if { $net eq "NULL" } { continue }

  # Place the diode at the pin; legalization moves it into the nearest row
  incr edge_count
  set diode [odb::dbInst_create $edge_block $edge_master "edge_diode_$edge_count"]
  set box [$bterm getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
global_connect
detailed_placement
check_placement
global_route -end_incremental
utl::info FLW 843 "Antenna diodes at edge inputs: $edge_count."
