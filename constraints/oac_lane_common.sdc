# Lane constraints common to both modes

# Propagated clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# Leave the drivers out (timing_view set to 1) when writing the lane's timing views, because a
# view written with them counts the driving cell into every arc.
if {!([info exists ::timing_view] && $::timing_view)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Asynchronous reset
# The zero input delay only gives rst_n a reference clock; the bound below takes its place.
set_input_delay {*}$core 0.0 [get_ports rst_n]

# Bound rst_n and drop its hold check, because it is asynchronous. The lane's reset synchronizer samples
# it, and in test mode it reaches the registers through the bypass. The top's route from the west edge
# to the farthest lane takes 5.0 ns of the period, and the lane keeps the rest.
set_max_delay [expr {$core_period - 5.0}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Port groups
set pixel_inputs [get_ports {pix_valid pix_sof pix_eol pix_r[*] pix_g[*] pix_b[*]}]
set pixel_outputs [get_ports {pix_ready}]
set link_inputs [get_ports {lane_id[*] frame_commit update_en rate_req_credit rate_rsp_valid rate_rsp_data[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*] west_in_valid west_in_row[*] west_in_eff[*] east_in_valid east_in_row[*] east_in_eff[*]}]
set link_outputs [get_ports {out_valid out_sof out_eol out_code[*] update_idle rate_req_valid rate_req_data[*] cfg_ack cfg_rdata[*] west_out_valid west_out_row[*] west_out_eff[*] east_out_valid east_out_row[*] east_out_eff[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
