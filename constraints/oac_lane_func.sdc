# Lane functional mode

# Clock
set core_period 7.299
create_clock -name clk -period $core_period [get_ports clk]

# Hold scan shifting and the reset bypass off, as in normal operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/oac_lane_common.sdc

# Pixel ports
# These are wired to the top's pixel ports: the top's 3.3 ns and 0.3 ns for its port buffer and route.
# The earliest input may come 0.1 ns before the lane's mean clock arrival, the skew allowed between the
# top's reference register and the lane's registers.
set_input_delay {*}$core -max 3.6 $pixel_inputs
set_input_delay {*}$core -min -0.1 $pixel_inputs
set_output_delay {*}$core -max 3.6 $pixel_outputs
set_output_delay {*}$core -min -0.1 $pixel_outputs

# Links to the top and the neighbour lanes
# Each is registered at both ends. After 1.5 ns for the top-level route, each end gets half of the rest,
# so the far end and the route take 1.5 + (7.299 - 1.5) / 2 = 4.4 ns.
set_input_delay {*}$core -max 4.4 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 4.4 $link_outputs
set_output_delay {*}$core -min -0.1 $link_outputs

# Scan ports
# These are wired to the top's scan ports, which get a quarter of the period, and the route from the
# west edge to the farthest lane takes up to 1.75 ns: 0.25 * 7.299 + 1.75 = 3.575 ns, rounded up.
# The earliest input may come 0.1 ns before the lane's mean clock arrival, as for the pixel inputs.
set_input_delay {*}$core -max 3.6 $scan_inputs
set_input_delay {*}$core -min -0.1 $scan_inputs
set_output_delay {*}$core -max 3.6 $scan_outputs
set_output_delay {*}$core -min -0.1 $scan_outputs
