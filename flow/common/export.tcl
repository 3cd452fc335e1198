# Layout as DEF and netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_ODB) $::env(EXPORT_SDC_IN)

write_def $::env(EXPORT_DEF)
write_verilog $::env(EXPORT_NETLIST)
