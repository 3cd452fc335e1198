# Hand-off constraints of a routed level in one mode

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)

# Read every corner with its parasitics
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(HANDOFF_${corner}_LIBS) {
        read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $folder/${level}_$corner.spef
}

# Read the project's constraints with the clock tree built, and write them out
# Port delays then count from the register nearest the mean clock arrival at all three corners.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $folder/${level}_$::env(HANDOFF_MODE).sdc
