# Lane functional mode, tightened for the ECO's repair test

# The routed lane meets its own constraints, so the test takes them with 0.6 ns more setup
# uncertainty, 0.1 ns more hold uncertainty and a slew limit of 0.9 ns. On the routed lane that this
# test was written against, that leaves 43 setup ends, 130 hold ends and 808 pins over the slew limit.
source constraints/oac_lane_func.sdc
set_clock_uncertainty -setup 0.8 [all_clocks]
set_clock_uncertainty -hold 0.15 [all_clocks]
set_max_transition 0.9 [current_design]
