# After global placement

source $::env(PROJECT_FLOW)/common/scan_stitch.tcl
source $::env(PROJECT_FLOW)/common/buffer_trees.tcl
if { [info exists ::env(PORT_BUFFERS_TCL)] } {
  source $::env(PORT_BUFFERS_TCL)
}
