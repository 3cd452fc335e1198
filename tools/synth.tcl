# Synthesis of one level

# Read key=value words
foreach word $argv {
  if { ![regexp {^([a-z_]+)=(.*)$} $word -> key value] } {
    error "synth.tcl: '$word' is not key=value"
  }
  set setting($key) $value
}
foreach key { top out rtl libs tech_lef } {
  if { ![info exists setting($key)] || $setting($key) eq "" } {
    error "synth.tcl: $key is missing"
  }
}
foreach { key default } { sdc "" sdc_dir "" lefs "" blackboxes "" parameters "" threads 4 stages 0 dont_use "" } {
  if { ![info exists setting($key)] } { set setting($key) $default }
}
set out $setting(out)
file mkdir $out

# Libraries, macros last
set_thread_count $setting(threads)
read_liberty {*}$setting(libs)
read_lef -tech $setting(tech_lef)
if { $setting(lefs) ne "" } { read_lef {*}$setting(lefs) }

# Scan flops come in after the floorplan, so none is mapped here.
set_dont_use $setting(dont_use)

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set read_args [list -top $setting(top)]
foreach pair $setting(parameters) { lappend read_args -parameter $pair }
foreach module $setting(blackboxes) { lappend read_args -blackbox $module }
set sources {}
set list_file [open $setting(rtl)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } { lappend sources $line }
}
close $list_file
read_rtl {*}$read_args {*}$sources
link_design

# Constraints
if { $setting(sdc) ne "" } {
  if { $setting(sdc_dir) ne "" } {
    read_sdc -read_dir $setting(sdc_dir) $setting(sdc)
  } else {
    read_sdc $setting(sdc)
  }
}

# Keep the clock gates of the RTL, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
puts "synth.tcl: [llength $gates] instantiated clock gates kept"
if { [llength $gates] > 0 } { set_dont_touch $gates }

# Build
set build_args {}
if { $setting(stages) } {
  file delete -force $out/stages
  lappend build_args -stages $out/stages
}
synthesize {*}$build_args

# Results
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
if { $setting(stages) } {
  write_reference -findings $out/reference.findings $out/reference.v
}
