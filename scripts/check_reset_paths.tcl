# Reset-to-SRAM enable timing check

# Require every setting
foreach name {CHECK_LIBS CHECK_NETLIST CHECK_TOP CHECK_SDC CHECK_FROM} {
    if {![info exists ::env($name)]} {
        puts "check_reset_paths: FAIL, $name is not set"
        exit 1
    }
}

# Read the design
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)

# Find the synchronizer's output register by its cell pattern
set from_cells [get_cells -hierarchical $::env(CHECK_FROM)]
if {[llength $from_cells] == 0} {
    puts "check_reset_paths: FAIL, no cell matches $::env(CHECK_FROM)"
    exit 1
}

set enable_pins [get_pins -hierarchical */A_MEN]
if {[llength $enable_pins] == 0} {
    puts "check_reset_paths: FAIL, the design has no SRAM enable pin"
    exit 1
}

# Time each enable pin from the synchronizer
# A missing path fails, because static timing does not propagate an asynchronous clear, and a reset
# that reaches A_MEN only that way can block the macro outside the timed window.
set failures 0
foreach pin $enable_pins {
    set pin_name [get_full_name $pin]
    foreach delay {max min} {
        set ends [find_timing_paths -from $from_cells -to $pin -path_delay $delay]
        if {[llength $ends] == 0} {
            puts "check_reset_paths: FAIL $pin_name has no timed $delay path from the reset synchronizer"
            incr failures
            continue
        }
        set slack [[lindex $ends 0] slack]
        set slack_ns [format %.3f [sta::time_sta_ui $slack]]
        if {$slack < 0} {
            puts "check_reset_paths: FAIL $pin_name $delay slack $slack_ns ns"
            incr failures
        } else {
            puts "check_reset_paths: $pin_name $delay slack $slack_ns ns"
        }
    }
}

if {$failures > 0} {
    puts "check_reset_paths: FAIL, $failures of [expr {2 * [llength $enable_pins]}] checks"
    exit 1
}
puts "check_reset_paths: pass, [llength $enable_pins] enable pins timed from the reset synchronizer"
