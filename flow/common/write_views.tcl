# Abstract and timing view of a placed partition, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The project's constraints without the drivers of the ports, which a view would count into every arc
# Behind a clock tree the views carry its insertion, which the top's tree balances against.
set ::timing_view 1
if { [info exists ::env(VIEW_SPEF)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(VIEW_SPEF)] } {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef

# Open TopMetal1 again
# The partition's TopMetal1 holds only its supply straps, which are pins. Bloated into one obstruction
# it would cover them, and the top's grid could not drop its vias onto them.
set lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
set channel [open $lef_file]
set text [read $channel]
close $channel
regsub {\n    LAYER TopMetal1 ;\n     RECT[^\n]*;} $text {} text
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
