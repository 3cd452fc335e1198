# Top functional mode, tightened for the ECO's repair test

# The routed top meets its own constraints, so the test takes them with 0.6 ns more setup
# uncertainty, 0.1 ns more hold uncertainty and a slew limit of 1.4 ns. On the routed top that this
# test was written against, that leaves 4 setup ends, 9 hold ends and 186 pins over the slew limit.
# At 1.2 ns six nets between neighbouring lanes stay over the limit, since the 10 um channels have no
# rows for a buffer.
source constraints/banjo_oac_func.sdc
set_clock_uncertainty -setup 0.8 [all_clocks]
set_clock_uncertainty -hold 0.15 [all_clocks]
set_max_transition 1.4 [current_design]
