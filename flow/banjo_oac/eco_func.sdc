# Functional mode of the top's ECO
# The project's constraints, then the bounds that the repair behind the clock tree derived from the
# lanes' port budgets (flow/banjo_oac/cts_budgets.tcl), so that the ECO holds them on extracted wires.
# Sign-off reads the project's constraints alone.
source constraints/banjo_oac_func.sdc
if { ![file readable $::env(RESULTS_DIR)/budget_bounds_eco.sdc] } {
  error "eco_func.sdc: no budget bounds in $::env(RESULTS_DIR)"
}
source $::env(RESULTS_DIR)/budget_bounds_eco.sdc
