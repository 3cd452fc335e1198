# Banjo-OAC functional mode

# Clocks
set core_period 7.299
set bus_period 10.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]

# Hold scan shifting and the reset bypass off, as in normal operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/banjo_oac_common.sdc

# Pixel interfaces on clk
set pixel_inputs [get_ports {pix?_valid pix?_sof pix?_eol pix?_r[*] pix?_g[*] pix?_b[*]}]
set pixel_outputs [get_ports {pix?_ready}]
set_input_delay {*}$core -max 3.3 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 3.3 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs

# AHB-Lite and the interrupt on hclk
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$bus -max 4.5 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 4.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs
