# Banjo-OAC scan shift mode

# Clocks
set core_period 40.0
set bus_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]

# Hold the chains shifting with the resets bypassed to their ports
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/banjo_oac_common.sdc

# Pixel interfaces on clk
set pixel_inputs [get_ports {pix?_valid pix?_sof pix?_eol pix?_r[*] pix?_g[*] pix?_b[*]}]
set pixel_outputs [get_ports {pix?_ready}]
set_input_delay {*}$core -max [expr {0.25 * $core_period}] $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max [expr {0.25 * $core_period}] $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs

# AHB-Lite and the interrupt on hclk
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$bus -max [expr {0.25 * $bus_period}] $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max [expr {0.25 * $bus_period}] $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs
