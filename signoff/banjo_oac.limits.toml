# Banjo-OAC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top level's own logic from its first synthesis (16,137 cells), which
# replaces the early estimate of 10,000
cells = 16500

[limits]
# half of the 3% core-rail budget, the lanes take the other half; it binds VDDA too, inside
# that supply's own 2%
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# AHB fabric clock at 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

# pixel inputs of the four lanes; the same budget serves their ready outputs
[[timing.port]]
name = ["pix*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# AHB-Lite on the fabric clock, with its reset and the interrupt
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

# scan ports and every other port in scan shift, as shares of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput of the sustained workload, four lanes together
[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

# worst pixel latency from a pix port to the PHY pins, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 32

# outline: the four lanes at 56% in a row with their channels, over the PHY strip, about 2:1
[[goal]]
figure = "die_area_um2"
max = 11400000
