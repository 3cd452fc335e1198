# Hand-off netlist of a routed level

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)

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
