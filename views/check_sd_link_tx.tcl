# Link transmitter views check
#
# Run as: openroad -no_splash -exit views/check_sd_link_tx.tcl, from the repository's root.
# VIEWS_DIR points at another copy of the views, WORK_DIR at a scratch folder (default /tmp).
# Each corner's view is checked in a session of its own, because the timer takes a macro's
# clock-pin insertion from the first view that it reads, whatever the corner.

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
set work [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "/tmp"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set failures 0

proc expect {what seen wanted} {
    if {abs($seen - $wanted) > 0.0005} {
        puts "check_sd_link_tx: FAIL $what is $seen, expected $wanted"
        incr ::failures
    } else {
        puts "check_sd_link_tx: pass $what is $seen"
    }
}

# One session for each corner
if {![info exists ::env(CORNER)]} {
    set failed {}
    foreach corner {slow typ fast} {
        puts "check_sd_link_tx: corner $corner"
        if {[catch {exec env CORNER=$corner openroad -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed]} {
        puts "check_sd_link_tx: FAIL at $failed"
        exit 1
    }
    puts "check_sd_link_tx: PASS at every corner"
    exit 0
}
set corner $::env(CORNER)

proc slack_to {pin side} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property $path slack]
}

# Abstract against the kit's technology
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $views/sd_link_tx.lef
set master [[ord::get_db] findMaster sd_link_tx]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
expect "outline width in sites" [expr {[$master getWidth] / (0.48 * $dbu)}] 834
expect "outline height in rows" [expr {[$master getHeight] / (3.78 * $dbu)}] 69
set counts [dict create INPUT 0 OUTPUT 0 INOUT 0]
foreach mterm [$master getMTerms] {
    dict incr counts [$mterm getIoType]
}
expect "input pins" [dict get $counts INPUT] 122
expect "output pins" [dict get $counts OUTPUT] 24
expect "supply pins" [dict get $counts INOUT] 3

# Netlist with one port straight into each timed pin
set netlist $work/check_sd_link_tx_$corner.v
set channel [open $netlist w]
puts $channel "module check_sd_link_tx (input clk, input valid, input \[119:0\] data, output \[11:0\] sd_p, output \[11:0\] sd_n);"
puts $channel "  sd_link_tx u_phy (.clk(clk), .valid(valid), .data(data), .sd_p(sd_p), .sd_n(sd_n));"
puts $channel "endmodule"
close $channel

# Setup, hold and insertion
# With ideal clocks the timer takes the PHY's clock pin to be reached one insertion early, as a built
# tree will reach it, so the checks move by 0.5 ns. With the clock propagated they stand at the pin.
read_liberty $views/sd_link_tx_$corner.lib
read_verilog $netlist
link_design check_sd_link_tx
create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 0.0 [get_ports {valid data[*]}]
foreach {clocks insertion} {ideal 0.5 propagated 0.0} {
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
    foreach pin {valid data[0] data[119]} {
        # Read each slack before the next search, which frees the paths of the last one
        set setup [slack_to u_phy/$pin max]
        set hold [slack_to u_phy/$pin min]
        if {$setup eq "" || $hold eq ""} {
            puts "check_sd_link_tx: FAIL no timing check at $pin"
            incr failures
            continue
        }
        expect "$corner setup slack at $pin, $clocks clock" $setup [expr {10.0 - $insertion - 1.2}]
        expect "$corner hold slack at $pin, $clocks clock" $hold [expr {$insertion - 0.25}]
    }
}

if {$failures} {
    puts "check_sd_link_tx: FAIL ($failures at $corner)"
    exit 1
}
puts "check_sd_link_tx: pass at $corner"
