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
