# Functional mode of the top's ECO

source constraints/banjo_oac_func.sdc

# Add the bounds that the repair behind the clock tree derived from the lanes' port budgets
# The ECO then holds them on extracted wires. Sign-off reads the project's constraints alone.
if { ![file readable $::env(RESULTS_DIR)/budget_bounds_eco.sdc] } {
  error "eco_func.sdc: no budget bounds in $::env(RESULTS_DIR)"
}
source $::env(RESULTS_DIR)/budget_bounds_eco.sdc

# Time the inputs on clk against the flat design's reference
# Flat timing refers the port delays to a lane register near the mean clock arrival of all registers, which
# the tree reaches 0.078 ns (fast) and 0.264 ns (slow) before the top's own reference register (run
# top-hold-1). The lower min delay makes the ECO's hold repair leave flat timing its margin. The repair
# behind the clock tree does without it, since its estimated wires gave scan_in[18] 0.17 ns more hold slack
# than extraction. One value serves both corners, because a delay cell added for the fast corner is about
# twice as long at the slow one.
set flat_reference_skew 0.1
set_input_delay {*}$core -min -add_delay [expr { -$flat_reference_skew }] [concat $core_scan_in $pixel_inputs]
