# After the power grid

source [file dirname [info script]]/phy_supply.tcl

# Take out the tie columns' rows and regions
# They were there for the grid's rails alone. Detailed placement refuses rows outside the core, and the
# tie cells on them are fixed, so the columns get no fill cells either.
set post_block [ord::get_db_block]
set tie_rows 0
foreach row [$post_block getRows] {
  if { [string match edge_ties_* [$row getName]] } {
    odb::dbRow_destroy $row
    incr tie_rows
  }
}
foreach region [$post_block getRegions] {
  if { [string match edge_ties_* [$region getName]] } { odb::dbRegion_destroy $region }
}
utl::info FLW 853 "Tie columns: $tie_rows rows taken out after the grid."

# Room for ECOs at the PHY register and the register block
# Global placement keeps the cell density in these boxes at half, so that a change of the code ceiling's
# size finds free sites within about 100 um of its logic. The sizes are derived in the specification.
source [file dirname [info script]]/plan.tcl
set room_phy [create_blockage -region [list [expr { $plan(phy_x) - 100.0 }] $plan(keepout_uy) \
  [expr { $plan(phy_x) + $plan(phy_width) + 100.0 }] [expr { $plan(keepout_uy) + 130.0 }]] -max_density 50]
set room_registers [create_blockage -region [list [expr { $plan(core_lx) + 780.0 }] [expr { $plan(core_ly) + 215.0 }] \
  [expr { $plan(core_lx) + 1080.0 }] [expr { $plan(core_ly) + 395.0 }]] -max_density 50]
utl::info FLW 854 "ECO room: two boxes held to half density."
