# Banjo-OAC lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size from the first synthesis at NEWTON_ITERS = 1 (52,599 cells), which
# replaces the early estimate of 18,000
cells = 53000

[limits]
# half of the 3% core-rail budget; the top level takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# scan shift clocks at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# core clock at 137 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.2]

# outline of the partition at its starting utilization of 56%
[[goal]]
figure = "die_area_um2"
max = 2300000
