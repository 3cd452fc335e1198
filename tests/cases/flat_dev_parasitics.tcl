# Development parasitics from a placed layout

# Read the placed level
foreach lef $::env(DEV_LEFS) {
    read_lef $lef
}
foreach lib $::env(DEV_LIBS) {
    read_liberty $lib
}
read_def $::env(DEV_DEF)

# Estimate the wires and write them
# These come from the placement alone, with the platform's one set of wire values at every corner, so
# they stand in for the extracted parasitics only while the layout is not routed.
source $::env(DEV_PLATFORM)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(DEV_SPEF)
if {![file exists $::env(DEV_SPEF)]} {
    puts "flat_dev_parasitics: FAIL, no SPEF written to $::env(DEV_SPEF)"
    exit 1
}
puts "flat_dev_parasitics: wrote $::env(DEV_SPEF)"
