# Top rows

source [file dirname [info script]]/plan.tcl

# Cut the rows clear of every macro
cut_rows -halo_width_x 15 -halo_width_y 15

# Cut the rows whose rails would reach into the keep-out
# The first row above the keep-out starts 0.12 um above its edge, so its Metal1 rail, 0.44 um wide on
# the row's edge, would lie partly inside. Such a row keeps only its pieces west and east of the keep-out.
set rail_half [expr { round(0.22 * $plan_dbu) }]
set lx [expr { round($plan(keepout_lx) * $plan_dbu) }]
set ly [expr { round($plan(die_ly) * $plan_dbu) }]
set ux [expr { round($plan(keepout_ux) * $plan_dbu) }]
set uy [expr { round($plan(keepout_uy) * $plan_dbu) }]
set cut 0
foreach row [$plan_block getRows] {
  set box [$row getBBox]
  if { !([$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] - $rail_half < $uy && [$box yMax] + $rail_half > $ly) } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set row_lx [$box xMin]
  set row_ux [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr { ($lx - $row_lx) / $step }]
  if { $west_sites > 0 } {
    odb::dbRow_create $plan_block ${name}_west $site $row_lx $row_y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr { $row_lx + (($ux - $row_lx + $step - 1) / $step) * $step }]
  set east_sites [expr { ($row_ux - $east_x) / $step }]
  if { $east_sites > 0 } {
    odb::dbRow_create $plan_block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
  }
  incr cut
}
utl::info FLW 833 "Rows cut around the PHY keep-out: $cut."

# Band rows along the north edge, one segment over each lane's pixel pins
# The rows are made here because cut_rows took every row within its halo of the lanes. A segment reaches
# 100 um past the pins on each side, where the grid's TopMetal1 straps of both supplies cross it.
set band_margin [expr { round(100.0 * $plan_dbu) }]
set site [[lindex [$plan_block getRows] 0] getSite]
set site_width [$site getWidth]
set core_lx [$plan_core xMin]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set band_ly [expr { round($plan(band_ly) * $plan_dbu) }]
set band_uy [expr { round($plan(band_uy) * $plan_dbu) }]
set row_step [expr { round($plan(row_height) * $plan_dbu) }]
set segments 0
# Keep the band for the pixel ports' buffers alone
# Without the region, legalization put cells of the strip into the band, up to 700 um from their pins.
set band_region [odb::dbRegion_create $plan_block north_band]
odb::dbGroup_create $band_region north_band
foreach lane [plan_instances oac_lane] {
  set xs {}
  foreach mterm [[$lane getMaster] getMTerms] {
    if { ![string match pix_* [$mterm getName]] } { continue }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    lappend xs [expr { [[$lane getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2 }]
  }
  set pins_lx [tcl::mathfunc::min {*}$xs]
  set pins_ux [tcl::mathfunc::max {*}$xs]
  set lx [expr { $core_lx + (($pins_lx - $band_margin - $core_lx) / $site_width) * $site_width }]
  set sites [expr { ($pins_ux + $band_margin - $lx) / $site_width }]
  for { set y $band_ly } { $y < $band_uy } { incr y $row_step } {
    set index [expr { round(double($y - [$plan_core yMin]) / $row_step) }]
    set orient [expr { $index % 2 == 0 ? "R0" : "MX" }]
    odb::dbRow_create $plan_block band_[$lane getName]_$index $site $lx $y $orient HORIZONTAL $sites $site_width
  }
  odb::dbBox_create $band_region $lx $band_ly [expr { $lx + $sites * $site_width }] $band_uy
  # Close TopMetal1 over the pins, so that no via stack stands in the way of the pins' wires
  odb::dbObstruction_create $plan_block $top_metal1 [expr { $pins_lx - round(8.0 * $plan_dbu) }] $band_ly \
    [expr { $pins_ux + round(8.0 * $plan_dbu) }] [expr { round($plan(die_uy) * $plan_dbu) }]
  incr segments
}
utl::info FLW 838 "Band rows over the pixel pins of $segments lanes."

# Tie cells beside the lanes' tied edge inputs, in rows of their own in the side margins
source [file dirname [info script]]/edge_ties.tcl
