# Top rows, cut clear of every macro and of the PHY keep-out

source [file dirname [info script]]/plan.tcl

cut_rows -halo_width_x 15 -halo_width_y 15

# Cut the rows whose rails would reach into the keep-out
# The first row above the keep-out starts 0.12 um above its edge, so its Metal1 rail, 0.44 um wide on
# the row's edge, would lie partly inside. Such a row keeps only its pieces west and east of the keep-out.
set rail_half [expr { round(0.22 * $plan_dbu) }]
set lx [expr { round($plan(keepout_lx) * $plan_dbu) }]
set ly [expr { round($plan(phy_y) * $plan_dbu) }]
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
