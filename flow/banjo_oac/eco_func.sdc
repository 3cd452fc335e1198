# Functional mode of the top's ECO

source constraints/banjo_oac_func.sdc

# Add the bounds that the repair behind the clock tree derived from the lanes' port budgets
# The ECO then holds them on extracted wires. Sign-off reads the project's constraints alone.
if { ![file readable $::env(RESULTS_DIR)/budget_bounds_eco.sdc] } {
  error "eco_func.sdc: no budget bounds in $::env(RESULTS_DIR)"
}
source $::env(RESULTS_DIR)/budget_bounds_eco.sdc
