# Scan flops in place of plain flops

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Plain flop and its mux-D twin
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Scan enable net
set scan_enable_port [$scan_block findBTerm scan_en]
if { $scan_enable_port eq "NULL" } {
  utl::error FLW 810 "The design has no port scan_en."
}
set scan_enable [$scan_enable_port getNet]

# Swap each flop, keeping name, place and nets
# The twin has two more pins, so the flop is made anew rather than swapped in place. Its scan input
# stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$scan_block getInsts] {
  set plain [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $plain] } { continue }
  set twin [$scan_db findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $twin $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if { $status ne "NONE" } {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
utl::info FLW 811 "Scan swap: $swapped flops now scan flops on [$scan_enable getName]."
