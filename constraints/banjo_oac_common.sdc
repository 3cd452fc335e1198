# Banjo-OAC constraints common to both modes

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# Leave the drivers out (timing_view set to 1) when writing the block's timing views, because a
# view written with them counts the driving cell into every arc.
if {!([info exists ::timing_view] && $::timing_view)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Clock-domain crossings
# clk and hclk are asynchronous. Only the bridge's toggles, the words that they qualify and the status
# synchronizer cross between them, so each path between the clocks is bounded by the receiving period
# and has no hold check, because a synchronizer or a held word receives it.

# Bound hclk to clk, the request toggle and the held request word, by the clk period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound clk to hclk, the acknowledge toggle, the held reply and the status, by the hclk period
set_max_delay $bus_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Asynchronous core reset
# The zero input delay only gives the reset port a reference clock; the bound below takes its place.
# hresetn is timed with the other AHB-Lite inputs, because the bus releases it on a rising hclk edge.
set_input_delay {*}$core 0.0 [get_ports rst_n]

# Bound rst_n by the clk period and drop its hold check, because it is asynchronous. The core's reset
# synchronizer samples it, it clears the bus domain's view of the core reset, and in test mode it reaches
# the registers through the synchronizers' bypass.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Hold the route to the lanes' reset pins to 5.0 ns, the top's share of the period. Each lane bounds
# the rest, its input buffer and its synchronizer's setup, to the period less 5.0 ns, and the lane's
# view does not carry that share into the bound above.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_lane*/rst_n}]

# Scan ports
# Chains 0 to 18 hold clk registers and chain 19 the hclk registers. Each port gets a quarter of its
# clock's period, in functional mode too, where the chains carry no data.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$bus -max [expr {0.25 * $bus_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$bus -max [expr {0.25 * $bus_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[19]}]
