# Lane pin placement

source [file dirname [info script]]/plan.tcl

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# Edge links on fixed tracks
# A lane's east_out bit lies at the height of the same west_in bit, and east_in at that of west_out, so
# neighbours placed side by side meet with straight wires across the channel.
set link_pitch 1.26
set link_bits [concat valid [lmap bit [port_names west_in_row*] { string range $bit 8 end }] \
  [lmap bit [port_names west_in_eff*] { string range $bit 8 end }]]
set link_span [expr { 2 * [llength $link_bits] * $link_pitch }]
set link_base [plan_snap [expr { ($plan(column_top) + $plan(core_uy)) / 2.0 - $link_span / 2.0 }] 0.42]
set slot 0
foreach bit $link_bits {
  set y_in [expr { $link_base + 2 * $slot * $link_pitch }]
  set y_out [expr { $y_in + $link_pitch }]
  place_pin -pin_name west_in_$bit -layer Metal3 -location [list 0 $y_in] -force_to_die_boundary
  place_pin -pin_name east_out_$bit -layer Metal3 -location [list $plan(die_ux) $y_in] -force_to_die_boundary
  place_pin -pin_name west_out_$bit -layer Metal3 -location [list 0 $y_out] -force_to_die_boundary
  place_pin -pin_name east_in_$bit -layer Metal3 -location [list $plan(die_ux) $y_out] -force_to_die_boundary
  incr slot
}

# Pixels on the north edge, over the input registers
set pixel_pins [concat pix_valid pix_ready pix_sof pix_eol [port_names {pix_r\[*}] [port_names {pix_g\[*}] [port_names {pix_b\[*}]]
set middle [expr { $plan(die_ux) / 2.0 }]
set_io_pin_constraint -pin_names $pixel_pins -region top:[expr { $middle - 120 }]-[expr { $middle + 120 }]
set_io_pin_constraint -pin_names $pixel_pins -group -order

# Rate and configuration links below the first strip
set west_strip_pins [concat [port_names rate_*] [port_names cfg_*]]
set_io_pin_constraint -pin_names $west_strip_pins -region bottom:$plan(strip1_lx)-$plan(strip1_ux)

# Clock, reset, codes, frame control and test below the second strip
set east_strip_pins [concat clk rst_n [port_names lane_id*] [port_names out_*] frame_commit update_en update_idle \
  test_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $east_strip_pins -region bottom:$plan(strip2_lx)-$plan(strip2_ux)
