# After global placement

source $::env(PROJECT_FLOW)/common/scan_stitch.tcl
source $::env(PROJECT_FLOW)/common/buffer_trees.tcl
if { [info exists ::env(DONT_BUFFER_PORTS)] && $::env(DONT_BUFFER_PORTS) } {
  source $::env(PROJECT_FLOW)/common/port_buffers.tcl
}
