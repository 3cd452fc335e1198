# Lane scan shift mode

# Clock
set core_period 40.0
create_clock -name clk -period $core_period [get_ports clk]

# Hold the chains shifting with the reset bypassed to its port
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/oac_lane_common.sdc

# Pixel ports
# The top's quarter of the period and 0.3 ns for its port buffer and route, rounded up to 26%. The
# earliest input may come 0.1 ns before the lane's mean clock arrival, as in functional mode.
set_input_delay {*}$core -max [expr {0.26 * $core_period}] $pixel_inputs
set_input_delay {*}$core -min -0.1 $pixel_inputs
set_output_delay {*}$core -max [expr {0.26 * $core_period}] $pixel_outputs
set_output_delay {*}$core -min -0.1 $pixel_outputs

# Links to the top and the neighbour lanes
# 1.5 ns of route and half of the remaining 38.5 ns for the far end, 20.75 ns, rounded up to 52%.
set_input_delay {*}$core -max [expr {0.52 * $core_period}] $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max [expr {0.52 * $core_period}] $link_outputs
set_output_delay {*}$core -min -0.1 $link_outputs

# Scan ports
# The top's quarter of the period and 1.75 ns of route from the west edge, 11.75 ns, rounded up to 30%.
# The earliest input may come 0.1 ns before the lane's mean clock arrival, as in functional mode.
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $scan_inputs
set_input_delay {*}$core -min -0.1 $scan_inputs
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $scan_outputs
set_output_delay {*}$core -min -0.1 $scan_outputs
