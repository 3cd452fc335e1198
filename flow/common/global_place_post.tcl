# After global placement

source $::env(PROJECT_FLOW)/common/scan_stitch.tcl
source $::env(PROJECT_FLOW)/common/buffer_trees.tcl
if { [info exists ::env(PORT_BUFFERS_TCL)] } {
  source $::env(PORT_BUFFERS_TCL)
}
source $::env(PROJECT_FLOW)/common/spare_cells.tcl

# Take out the half-density boxes once global placement has spread the cells
# Detailed placement takes any placement blockage as closed, which would empty the boxes instead.
set room_block [ord::get_db_block]
set room_count 0
foreach blockage [$room_block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr room_count
  }
}
utl::info FLW 855 "ECO room: $room_count half-density boxes taken out after global placement."
