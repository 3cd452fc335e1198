# Constraints of the asynchronous-only reset case

create_clock -name clk -period 7.299 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {rst_n request}]
