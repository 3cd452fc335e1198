# IR results for the supply check, one good and several bad

# Placed top from CASE_LEFS and CASE_DEF
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [format %.4f [expr { double($value) / $::dbu }]] }
proc give_up { text } {
  puts "supply_cases: $text"
  exit 1
}

# Find the VDDA riser from the south edge and the strap into the PHY
set vdda [$block findNet VDDA]
if { $vdda eq "NULL" } { give_up "no net VDDA in $::env(CASE_DEF)" }
set riser ""
set stub ""
foreach swire [$vdda getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] } { continue }
    if { [$box yMin] == [[$block getDieArea] yMin] } { set riser $box } else { set stub $box }
  }
}
set phy [$block findInst u_phy]
if { $riser eq "" || $stub eq "" || $phy eq "NULL" } { give_up "no VDDA riser, strap or u_phy" }
set bar [lindex [lindex [[$phy findITerm VDDA] getGeometries] 0] 1]

# Trace block pin, riser, strap and PHY bar as four nodes
set riser_x [expr { ([$riser xMin] + [$riser xMax]) / 2 }]
set bar_y [expr { ([$bar yMin] + [$bar yMax]) / 2 }]
set phy_x [expr { ([$bar xMin] + [$bar xMax]) / 2 }]
set nodes [list [list $riser_x 1000] [list $riser_x $bar_y] [list [$bar xMin] $bar_y] [list $phy_x $bar_y]]
proc vdda_rows { amperes } {
  set rows {}
  foreach from [lrange $::nodes 0 end-1] to [lrange $::nodes 1 end] {
    lappend rows [format "TopMetal2,%s,%s,TopMetal2,%s,%s,%.3e" \
      [um [lindex $from 0]] [um [lindex $from 1]] [um [lindex $to 0]] [um [lindex $to 1]] $amperes]
  }
  return $rows
}

# Find a VDD TopVia2 and the TopMetal2 strap that it lands on
set vdd [$block findNet VDD]
set via ""
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if { $via eq "" && [$box isVia] && [$box getBlockVia] ne "NULL" } {
      foreach cut [[$box getBlockVia] getBoxes] {
        if { [[$cut getTechLayer] getName] eq "TopVia2" } { set via $box }
      }
    }
  }
}
if { $via eq "" } { give_up "no TopVia2 on VDD" }
set cuts 0
foreach cut [[$via getBlockVia] getBoxes] {
  if { [[$cut getTechLayer] getName] eq "TopVia2" } { incr cuts }
}
set via_x [expr { ([$via xMin] + [$via xMax]) / 2 }]
set via_y [expr { ([$via yMin] + [$via yMax]) / 2 }]
set strap_end ""
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box xMin] <= $via_x && [$box xMax] >= $via_x \
      && [$box yMin] <= $via_y && [$box yMax] >= $via_y } {
      set strap_end [expr { min([$box xMax], $via_x + 10 * $dbu) }]
    }
  }
}
if { $strap_end eq "" } { give_up "no VDD TopMetal2 strap under the via at ([um $via_x], [um $via_y])" }
proc vdd_rows { via_amperes } {
  return [list \
    [format "TopMetal1,%s,%s,TopMetal2,%s,%s,%.3e" [um $::via_x] [um $::via_y] [um $::via_x] [um $::via_y] $via_amperes] \
    [format "TopMetal2,%s,%s,TopMetal2,%s,%s,%.3e" [um $::via_x] [um $::via_y] [um $::strap_end] [um $::via_y] 0.01]]
}

# Write one case: its files, the nets to check and the line that the check must print
set current_header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
set voltage_header "Instance,Terminal,Layer,X location,Y location,Voltage"
proc write_file { path lines } {
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
}
proc write_case { name files nets expect } {
  set folder $::env(CASE_OUT)/$name
  file delete -force $folder
  file mkdir $folder
  foreach { file lines } $files { write_file $folder/$file $lines }
  write_file $folder/nets [list $nets]
  write_file $folder/expect [list $expect]
  puts "supply_cases: wrote $folder"
}

# Rows of a sound run
# 20 mA is the PHY's draw, an eighth of the riser's rating; the via carries 1 mA per cut against 10.
set good_vdda [concat [list $current_header] [vdda_rows 0.020]]
set good_vdd [concat [list $current_header] [vdd_rows [expr { 0.001 * $cuts }]]]
set good_voltage [list $voltage_header [format "u_phy,VDDA,Metal1,%s,%s,1.193200" [um $phy_x] [um $bar_y]]]
set good [list VDDA.current.csv $good_vdda VDD.current.csv $good_vdd VDDA.voltage.csv $good_voltage]

# Write the good case and one case for each fault
write_case good $good "VDDA VDD" "check_supply: all checks pass"
write_case wire_over [list VDDA.current.csv [concat [list $current_header] [vdda_rows 0.400]] \
  VDD.current.csv $good_vdd VDDA.voltage.csv $good_voltage] "VDDA" "VDDA: 3 of 3 wire segments and vias judged are over the current limit"
write_case via_over [list VDDA.current.csv $good_vdda VDD.current.csv \
  [concat [list $current_header] [vdd_rows [expr { 0.050 * $cuts }]]] VDDA.voltage.csv $good_voltage] \
  "VDDA VDD" "VDD: 1 of 2 wire segments and vias judged are over the current limit"
write_case unknown_layer [list VDDA.current.csv $good_vdda VDD.current.csv \
  [concat $good_vdd [list "Metal7,10.0000,10.0000,Metal7,20.0000,10.0000,1.000e-03"]] VDDA.voltage.csv $good_voltage] \
  "VDDA VDD" "unknown routing layer 'Metal7'"
write_case unparsed [list VDDA.current.csv $good_vdda VDD.current.csv \
  [concat $good_vdd [list "TopMetal2,10.0000,nan?,TopMetal2,20.0000,10.0000,1.000e-03"]] VDDA.voltage.csv $good_voltage] \
  "VDDA VDD" "cannot read 'TopMetal2,10.0000,nan?"
write_case missing_file [list VDDA.current.csv $good_vdda VDDA.voltage.csv $good_voltage] \
  "VDDA VDD" "FAIL no $::env(CASE_OUT)/missing_file/VDD.current.csv"
write_case missing_net [list VDDA.current.csv $good_vdda VDD.current.csv $good_vdd VDDX.current.csv $good_vdd \
  VDDA.voltage.csv $good_voltage] "VDDA VDD VDDX" "has no net VDDX"
write_case vdda_drop [list VDDA.current.csv $good_vdda VDD.current.csv $good_vdd \
  VDDA.voltage.csv [list $voltage_header [format "u_phy,VDDA,Metal1,%s,%s,1.170000" [um $phy_x] [um $bar_y]]]] \
  "VDDA VDD" "MISS supply_vdda_drop 2.500"
write_case no_phy_voltage [list VDDA.current.csv $good_vdda VDD.current.csv $good_vdd \
  VDDA.voltage.csv [list $voltage_header]] "VDDA VDD" "gives no voltage at the VDDA pins of u_phy"
