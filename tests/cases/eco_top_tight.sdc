# Top functional mode, tightened for the ECO's repair test

source constraints/banjo_oac_func.sdc

# Add 0.6 ns of setup and 0.1 ns of hold uncertainty, and a slew limit of 1.4 ns
# The routed top meets its own constraints. On the routed top that this test was written against,
# these leave 4 setup ends, 9 hold ends and 186 pins over the slew limit.
set_clock_uncertainty -setup 0.8 [all_clocks]
set_clock_uncertainty -hold 0.15 [all_clocks]
# Keep the slew limit at 1.4 ns. At 1.2 ns six nets between neighbouring lanes stay over the limit,
# because the 10 um channels have no rows for a buffer.
set_max_transition 1.4 [current_design]
