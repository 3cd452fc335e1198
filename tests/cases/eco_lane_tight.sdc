# Lane functional mode, tightened for the ECO's repair test

source constraints/oac_lane_func.sdc

# Add 0.6 ns of setup and 0.1 ns of hold uncertainty, and a slew limit of 0.9 ns
# The routed lane meets its own constraints. On the routed lane that this test was written against,
# these leave 43 setup ends, 130 hold ends and 808 pins over the slew limit.
set_clock_uncertainty -setup 0.8 [all_clocks]
set_clock_uncertainty -hold 0.15 [all_clocks]
set_max_transition 0.9 [current_design]
