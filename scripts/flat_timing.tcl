# Flat timing of the top and its lanes

set started [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

# Settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
set platform [setting FLAT_PLATFORM /opt/orfs/flow/platforms/ihp-sg13g2]
set signoff_out [setting FLAT_SIGNOFF_OUT build/signoff]
set clocks [setting FLAT_CLOCKS propagated]
set lanes [setting FLAT_LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set analog_ports [setting FLAT_ANALOG_PORTS {sd_p* sd_n*}]
set threads [setting FLAT_THREADS 4]
if {[info commands set_thread_count] ne ""} {
    set_thread_count $threads
} else {
    sta::set_thread_count $threads
}

# Report helpers
set misses 0
proc note {text} {
    puts "flat_timing: $text"
}
proc figure {name value {mark ""}} {
    set line [string trimright "FLAT $::mode $::corner $name $value $mark"]
    puts $line
    puts $::summary $line
}
proc miss {what value} {
    set line "MISS flat_${::mode}_${::corner}_$what $value"
    puts $line
    if {[info exists ::summary]} {
        puts $::summary $line
    }
    incr ::misses
}
proc finish {} {
    set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
    if {[info exists ::summary]} {
        figure runtime_s [format %.1f $seconds]
        close $::summary
    }
    if {$::misses > 0} {
        note "FAIL, $::misses misses in [format %.1f $seconds] s"
        exit 1
    }
    note "pass in [format %.1f $seconds] s"
    exit 0
}
proc ns {value} {
    format %.3f $value
}

if {$mode ni {func shift} || $corner ni {slow fast} || $clocks ni {propagated ideal}} {
    miss settings "FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks"
    note "FLAT_MODE must be func or shift, FLAT_CORNER slow or fast, FLAT_CLOCKS propagated or ideal"
    finish
}
file mkdir $out
set summary [open $out/summary.txt w]
note "mode $mode, corner $corner, reports in $out"

# Liberty of the corner
# The PDK has no standard-cell view at -55 C, so the fast corner takes the -40 C one beside the SRAMs' -55 C.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set phy_view views/sd_link_tx_$corner.lib
set default_libs [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach size {256x64 64x64 256x48} {
    lappend default_libs $platform/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
lappend default_libs $phy_view
set libs [setting FLAT_LIBS $default_libs]

# Netlists and parasitics
# A level's SPEF is OUT/parasitics/CORNER.spef, or the one file whose name starts with the corner there.
proc parasitics_file {level} {
    set folder $::signoff_out/$level/parasitics
    set found [glob -nocomplain $folder/${::corner}_*.spef]
    if {![file exists $folder/$::corner.spef] && [llength $found] == 1} {
        return [lindex $found 0]
    }
    return $folder/$::corner.spef
}
set top_netlist [setting FLAT_TOP_NETLIST $signoff_out/banjo_oac/layout/final.v]
set lane_netlist [setting FLAT_LANE_NETLIST $signoff_out/oac_lane/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF [parasitics_file banjo_oac]]
set lane_spef [setting FLAT_LANE_SPEF [parasitics_file oac_lane]]
set lane_spefs {}
foreach lane $lanes {
    dict set lane_spefs $lane [setting FLAT_[string toupper $lane]_SPEF $lane_spef]
}
set sdc [setting FLAT_SDC constraints/banjo_oac_$mode.sdc]

# Check every input is there
set inputs {}
foreach input [concat $libs [list $lane_netlist $top_netlist $top_spef] [dict values $lane_spefs] [list $sdc]] {
    dict set inputs $input 1
}
foreach input [dict keys $inputs] {
    if {![file readable $input]} {
        miss input $input
    }
}
if {$misses > 0} {
    note "inputs are missing, nothing was timed"
    finish
}

# Check each SPEF is of its level
proc spef_design {file} {
    set channel [open $file]
    set design ""
    for {set count 0} {$count < 50 && [gets $channel line] >= 0} {incr count} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]*)"?} $line -> design]} {
            break
        }
    }
    close $channel
    return $design
}
set levels [list $top_spef banjo_oac]
foreach lane $lanes {
    lappend levels [dict get $lane_spefs $lane] oac_lane
}
foreach {file level} $levels {
    set design [spef_design $file]
    if {$design ne $level} {
        miss spef_design "$file:[expr {$design eq "" ? "none" : $design}]"
    }
}
if {$misses > 0} {
    note "a SPEF names another design than its level, nothing was timed"
    finish
}

# Read and link
proc step {what command} {
    note $what
    if {[catch {uplevel #0 $command} message]} {
        miss read [string map {" " _} $what]
        note "$what stopped: $message"
        finish
    }
}
foreach lib $libs {
    step "read $lib" [list read_liberty $lib]
}
step "read $lane_netlist" [list read_verilog $lane_netlist]
step "read $top_netlist" [list read_verilog $top_netlist]
step "link banjo_oac" {link_design banjo_oac}

# Check the lanes are netlists and every other cell has a view
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        miss link "$lane:not_a_netlist"
    }
}
set boxes 0
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
        incr boxes
        note "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty view"
    }
}
if {$boxes > 0} {
    miss link "${boxes}_cells_without_view"
}
if {$misses > 0} {
    finish
}
note "linked [llength [get_cells -hierarchical *]] instances"

# Parasitics of the top and of each lane
step "read $top_spef" [list read_spef $top_spef]
foreach lane $lanes {
    step "read [dict get $lane_spefs $lane] into $lane" [list read_spef -path $lane [dict get $lane_spefs $lane]]
}

# Check every driver is annotated
# Tie cells and input ports with no load drive no timed wire, so they are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set constants 0
set spares 0
set unloaded 0
set counted 0
set listed 0
set unparsed 0
set headings 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers?\.$} $line -> count]} {
        incr counted $count
        incr headings
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        if {[string trim $line] ne ""} {
            incr unparsed
            note "unparsed annotation line: $line"
        }
        continue
    }
    incr listed
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
        if {[llength [get_fanout -from $port -pin_levels 1]] <= 1} {
            incr constants
            continue
        }
    } else {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set cell_inputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"]
            if {[llength $cell_inputs] == 0} {
                incr constants
                continue
            }
            # Count free spares apart: their outputs are on no net until a change uses them
            if {[string match spare_g* [get_name [$pin instance]]] && [llength [get_nets -quiet -of_objects $pin]] == 0} {
                incr spares
                continue
            }
            # Count apart a cell output that drives no load: a metal-only change that takes its load away keeps
            # the cell, whose net then has no wire to extract
            if {[llength [get_fanout -from $pin -pin_levels 1]] <= 1} {
                incr unloaded
                note "cell output without a load: $name"
                continue
            }
        }
    }
    incr unannotated
    note "driver without parasitics: $name"
}
if {$headings != 2 || $unparsed > 0 || $listed != $counted} {
    miss annotation_report "${headings}_counts_${unparsed}_unparsed_lines_${listed}_of_${counted}_drivers_listed"
}
note "$constants tie cells and unloaded ports have no parasitics, as expected"
note "$spares outputs of free spare cells drive no net and have no parasitics, as expected"
note "$unloaded cell outputs drive no load and have no parasitics, as expected"
figure unannotated_drivers $unannotated
if {$unannotated > 0} {
    miss unannotated_drivers $unannotated
}

# Constraints of the mode
# The top's SDC is read over the flat design, with the tree's clock arrivals unless told to keep them ideal.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
step "read $sdc" [list read_sdc $sdc]
if {$clocks eq "ideal"} {
    note "clocks are left ideal, as FLAT_CLOCKS asks: port clock figures can't be measured"
}

# Check the SDC names no pin inside a lane
# A lane's own pins, which the top's constraints may name as the ends of a path, are allowed.
# Port delays count from the register nearest the mean clock arrival, which over the flat design can stand
# inside a lane. Those reference pins are the helper's choice, not the SDC's, and are listed apart.
write_sdc $out/effective.sdc
set channel [open $out/effective.sdc]
set written [read $channel]
close $channel
set references {}
set boundary {}
set inner 0
foreach line [split $written "\n"] {
    while {[regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line whole braced bare]} {
        set pin [expr {$braced ne "" ? $braced : $bare}]
        dict set references $pin 1
        set line [string map [list $whole ""] $line]
    }
    foreach lane $lanes {
        foreach {whole name} [regexp -all -inline "$lane/(\[^\\s\}\\\]\]+)" $line] {
            if {[string first "/" $name] >= 0} {
                incr inner
                note "the SDC reaches into $lane: $line"
            } else {
                dict set boundary $whole 1
            }
        }
    }
}
foreach pin [dict keys $boundary] {
    note "the SDC names the lane pin $pin, at the lane's boundary"
}
foreach pin [dict keys $references] {
    note "port delays count from the clock arrival at $pin"
}
figure sdc_lane_pins $inner
if {$inner > 0} {
    miss sdc_lane_pins $inner
}

# Unconstrained endpoints
# Ports in FLAT_ANALOG_PORTS leave the PHY untimed by its own view, and an input port with no load ends no path.
check_setup -verbose -unconstrained_endpoints -no_clock > $out/check_setup.txt
set channel [open $out/check_setup.txt]
set text [read $channel]
close $channel
set unconstrained 0
set heading ""
foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (is|are) (\d+) (unconstrained endpoints?|unclocked registers?)} $line -> verb count kind]} {
        set heading $kind
        continue
    }
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^\[(WARNING|INFO) } $line]} {
        note "while checking: $line"
        continue
    }
    if {$heading eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
        incr unconstrained
        note "unparsed check_setup line: $line"
        continue
    }
    set listed 0
    foreach pattern $analog_ports {
        if {[string match $pattern $name]} {
            set listed 1
        }
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"
        && [llength [get_fanout -from $port -pin_levels 1]] <= 1} {
        note "input $name has no load"
        set listed 1
    }
    if {!$listed} {
        incr unconstrained
        note "$heading: $name"
    }
}
figure unconstrained_endpoints $unconstrained
if {$unconstrained > 0} {
    miss unconstrained_endpoints $unconstrained
}

# Lane boundary pins
set boundary {}
foreach lane $lanes {
    set boundary [concat $boundary [get_pins -of_objects [get_cells $lane]]]
}
note "[llength $boundary] lane boundary pins"

# Worst slack, total negative slack and failing endpoints
# prefix names the figures, check is setup (max) or hold (min), and through limits the paths.
proc slack_figures {prefix check through report} {
    set delay [dict get {setup max hold min} $check]
    set worst [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10 -endpoint_path_count 1 {*}$through]
    if {[llength $worst] == 0} {
        miss ${prefix}${check}_paths none
        return
    }
    set failing {}
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1 {*}$through] {
        set slack [get_property $end slack]
        set pin [get_full_name [get_property $end endpoint]]
        if {$slack < 0 && (![dict exists $failing $pin] || $slack < [dict get $failing $pin])} {
            dict set failing $pin $slack
        }
    }
    set total 0.0
    foreach slack [dict values $failing] {
        set total [expr {$total + $slack}]
    }
    set wns [get_property [lindex $worst 0] slack]
    figure ${prefix}${check}_wns [ns $wns]
    figure ${prefix}${check}_tns [ns $total]
    figure ${prefix}${check}_failing_endpoints [dict size $failing]
    if {$wns < 0} {
        miss ${prefix}${check}_wns [ns $wns]
    }

    # Write the worst ten in full
    set channel [open $report w]
    puts $channel "Worst [expr {min(10, [llength $worst])}] $check paths, $::mode mode, $::corner corner\n"
    close $channel
    foreach end [lrange $worst 0 9] {
        report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] {*}$through \
            -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3 >> $report
    }
}
foreach check {setup hold} {
    note "timing $check"
    slack_figures "" $check {} $out/$check.rpt
    note "timing $check across the lane boundary"
    slack_figures cross_ $check [list -through $boundary] $out/cross_$check.rpt
}

# PHY data and valid pins
# Their checks come from the PHY's written view, so these slacks stand or fall with that view.
set phy_pins [get_pins -quiet {u_phy/valid u_phy/data[*]}]
if {[llength $phy_pins] == 0} {
    miss phy_pins none
} else {
    foreach {check side} {setup max hold min} {
        set worst ""
        set untimed 0
        foreach pin $phy_pins {
            set slack [get_property $pin slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                incr untimed
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$untimed > 0 || $worst eq ""} {
            miss phy_${check}_untimed_pins $untimed
            continue
        }
        figure phy_${check}_wns [ns $worst] written_view
        if {$worst < 0} {
            miss phy_${check}_wns [ns $worst]
        }
    }
    note "PHY pin slacks rest on its written view $phy_view"
}

# Port registers
# In each lane the flops whose D comes from a lane port or whose Q goes to one, and outside it the flops
# at the other end. The clock, scan enable and test mode ports reach every flop and are left out.
set port_clock [setting FLAT_PORT_CLOCK clk]
set rising {}
foreach pin [all_registers -edge_triggered -rise_clock [get_clocks $port_clock] -clock_pins] {
    dict set rising [get_full_name $pin] 1
}
set flop_clock {}
set other_flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        continue
    }
    if {[dict exists $rising [get_full_name $pin]]} {
        dict set flop_clock [get_full_name $cell] $pin
    } else {
        dict set other_flops [get_full_name $cell] 1
    }
}
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
foreach pin [all_registers -edge_triggered -async_pins] {
    dict unset data_pins [get_full_name $pin]
}
proc owner {name} {
    foreach lane $::lanes {
        if {[string first "$lane/" $name] == 0} {
            return $lane
        }
    }
    return top
}
proc register_of {pin} {
    set name [get_full_name $pin]
    set cell [get_full_name [$pin instance]]
    if {[dict exists $::other_flops $cell]} {
        dict set ::unmeasured $cell 1
        return ""
    }
    if {![dict exists $::flop_clock $cell]} {
        return ""
    }
    if {[get_property $pin is_register_clock] || [dict exists $::data_pins $name]} {
        return $cell
    }
    return ""
}
set port_registers {}
set unmeasured {}
foreach lane $lanes {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $lane]] {
        if {[get_property $pin name] in {clk scan_en test_mode}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set ends {}
    if {[llength $inputs] > 0} {
        set ends [concat $ends [get_fanout -from $inputs -endpoints_only] [get_fanin -to $inputs -startpoints_only]]
    }
    if {[llength $outputs] > 0} {
        set ends [concat $ends [get_fanin -to $outputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]]
    }
    foreach pin $ends {
        set cell [register_of $pin]
        if {$cell eq ""} {
            continue
        }
        set group [expr {[owner $cell] eq $lane ? $lane : "${lane}_far"}]
        dict set port_registers $group $cell 1
    }
}

# Clock arrival at the port registers and the PHY
# Each register counts midway between its early and late arrival of the rising edge, derates included.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}
proc spread_figures {group times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    figure port_clock_${group}_registers [llength $times]
    figure port_clock_${group}_min [ns $low]
    figure port_clock_${group}_max [ns $high]
    figure port_clock_${group}_spread [ns [expr {$high - $low}]]
}
if {$clocks eq "ideal"} {
    miss port_clock ideal
} elseif {[dict size $port_registers] == 0} {
    miss port_clock no_registers
} else {
    set channel [open $out/port_clock.txt w]
    puts $channel "group register arrival_ns"
    set everything {}
    set top {}
    set lost [dict size $unmeasured]
    foreach cell [dict keys $unmeasured] {
        note "$cell is a port register off the rising edge of $port_clock"
    }
    foreach group [lsort [dict keys $port_registers]] {
        set times {}
        foreach cell [lsort [dict keys [dict get $port_registers $group]]] {
            set time [arrival [dict get $flop_clock $cell]]
            if {$time eq ""} {
                incr lost
                note "no clock arrival at $cell"
                continue
            }
            puts $channel "$group $cell [ns $time]"
            lappend times $time
            if {[owner $cell] eq "top"} {
                dict set top $cell $time
            }
            dict set everything $cell $time
        }
        if {[llength $times] > 0} {
            spread_figures $group $times
        }
    }
    if {[dict size $top] > 0} {
        spread_figures top [dict values $top]
    }
    set phy_time [arrival [get_pins u_phy/clk]]
    if {$phy_time eq ""} {
        incr lost
        note "no clock arrival at u_phy/clk"
    } else {
        puts $channel "phy u_phy/clk [ns $phy_time]"
        figure phy_clock_arrival [ns $phy_time] written_view
        dict set everything u_phy/clk $phy_time
    }
    close $channel
    spread_figures all [dict values $everything]
    if {$lost > 0} {
        miss port_clock_unmeasured $lost
    }
    note "the PHY's clock pin arrival leaves out the insertion that its written view adds inside"
}

finish
