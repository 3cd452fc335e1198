# Timing repair behind the clock tree

# Read the constraints again with the tree built, so that the port budgets take the mean clock arrival
# at the registers, then repair setup and hold on that timing.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
