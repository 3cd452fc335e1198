# Hand-off parasitics and netlist of a routed level

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)

# Take the via resistances from the technology LEF
# The flow's RC settings leave a tenth of them in the database, which would make the vias too good.
set channel [open $::env(HANDOFF_TECH_LEF)]
set layer ""
foreach line [split [read $channel] "\n"] {
    regsub {#.*$} $line "" line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        continue
    }
    if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
            puts "handoff: $layer, ohm a cut: [$tech_layer getResistance] in the database, $ohms in the LEF"
            $tech_layer setResistance $ohms
        }
    }
}
close $channel

# Extract with the PDK's rules
# They hold one corner, so each corner's file holds the same extraction.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
foreach corner {slow typ fast} {
    write_spef $folder/${level}_$corner.spef
}

# Write the netlist without the cells that have no signal pin
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] ni {POWER GROUND}}}]
    if {1 ni $signals} {
        lappend physical [$master getName]
    }
}
puts "handoff: cells left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $folder/$level.v
