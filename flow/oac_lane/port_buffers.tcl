# Pixel input buffers at their pins

# The pixel inputs come from the top's band buffers, which may drive only the short route to the pin.
# Left to the placer, each input buffer stood beside its register, about 320 um inside the lane, and the
# top's buffer drove that wire too (0.06 pF of the 0.064 pF on pix_eol, run release-1.1).
set port_block [ord::get_db_block]
set port_core [$port_block getCoreArea]
set port_site [[lindex [$port_block getRows] 0] getSite]
set site_width [$port_site getWidth]
set row_height [$port_site getHeight]
set moved 0
foreach bterm [$port_block getBTerms] {
  if { ![string match pix_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" } { continue }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] != 1 } {
    utl::error FLW 840 "Pixel input [$bterm getName] has [llength $loads] loads, not one port buffer."
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
    utl::error FLW 841 "Pixel input [$bterm getName] drives [$buffer getName], which is not a buffer."
  }

  # Put the buffer in the first row under the pin
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2 }]
  set x [expr { [$port_core xMin] + (($x - [$port_core xMin]) / $site_width) * $site_width }]
  set y [expr { [$port_core yMin] + (([$port_core yMax] - [$port_core yMin]) / $row_height - 1) * $row_height }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
utl::info FLW 842 "Pixel input buffers placed under their pins: $moved."
