# Parasitics of a routed level at each corner

set started [clock seconds]
set_thread_count $::env(EXTRACT_THREADS)
set design $::env(EXTRACT_DESIGN)
set folder $::env(EXTRACT_DIR)
file mkdir $folder

# Read the routed layout
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set block [ord::get_db_block]
if { [$block getName] ne $design } {
  error "extract_corners: $::env(EXTRACT_DEF) holds [$block getName], not $design"
}

# Take the via resistances from the technology LEF
# The flow's RC settings give the vias a tenth of these, which sign-off does not use.
set channel [open $::env(EXTRACT_TECH_LEF)]
set layer ""
set cuts 0
foreach line [split [read $channel] "\n"] {
  regsub {#.*$} $line "" line
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer] } {
    continue
  }
  if { [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if { $tech_layer ne "NULL" && [$tech_layer getType] eq "CUT" } {
      $tech_layer setResistance $ohms
      puts "extract_corners: $layer [$tech_layer getResistance] ohm a cut"
      incr cuts
    }
  }
}
close $channel
if { $cuts == 0 } {
  error "extract_corners: no cut resistance in $::env(EXTRACT_TECH_LEF)"
}

# Extract once with the PDK's rules
set raw $folder/${design}_extracted.spef
file delete $raw
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $raw

# Write each corner with its capacitance scale
# The rules hold one corner, so the corners differ only in the unit of capacitance, as sign-off's
# maximum and minimum RC do.
set channel [open $raw]
set header ""
while { [gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line] } {
  append header $line\n
}
set body [expr { [tell $channel] - [string length $line] - 1 }]
close $channel
if { ![regexp -line {^\*C_UNIT 1 PF$} $header] } {
  error "extract_corners: $raw does not count capacitance in PF"
}
dict for {corner scale} $::env(EXTRACT_CAP_SCALE) {
  set spef $folder/${design}_$corner.spef
  set input [open $raw]
  seek $input $body
  set output [open $spef w]
  puts -nonewline $output [regsub -line {^\*C_UNIT .*$} $header "*C_UNIT $scale PF"]
  fcopy $input $output
  close $input
  close $output
  puts "extract_corners: $spef, capacitance times $scale"
}
file delete $raw
puts "extract_corners: $design extracted in [expr { [clock seconds] - $started }] s"
