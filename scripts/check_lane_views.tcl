# Lane views against flat timing at the lane boundary

set started [clock milliseconds]
set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] ..]]
cd $root

# Settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set mode [setting CHECK_MODE ""]
set corner [setting CHECK_CORNER ""]
set views [setting CHECK_VIEWS build/oac_lane/views]
set out [setting CHECK_OUT build/lane_views/${mode}_$corner]
set platform [setting CHECK_PLATFORM /opt/orfs/flow/platforms/ihp-sg13g2]
set signoff_out [setting CHECK_SIGNOFF_OUT build/signoff]
set lanes [setting CHECK_LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
# Paths across the boundary compared in each mode and corner
# On the code ceiling top the five worst crossing paths held none on which views written on the flow's
# own parasitics are optimistic, so the check passed them there (run eco-spares-2). The 25 worst include
# the lanes' scan outputs and pix_valid at both tops, where such views are up to 0.24 ns optimistic.
set path_count [setting CHECK_PATHS 25]
set threads [setting CHECK_THREADS 4]
set phase [setting CHECK_PHASE view]

# Optimism that a sound view may show (ns)
# The view's table interpolation and its lumped pin loads may each give up to 0.01 ns.
set tolerance [setting CHECK_TOLERANCE 0.020]

if {[info commands set_thread_count] ne ""} {
    set_thread_count $threads
} else {
    sta::set_thread_count $threads
}

# Report helpers
set misses 0
proc note {text} {
    puts "check_lane_views: $::phase: $text"
}
proc figure {name value} {
    set line "VIEWS $::mode $::corner $name $value"
    puts $line
    puts $::summary $line
}
proc miss {what value} {
    set line "MISS lane_views_${::mode}_${::corner}_$what $value"
    puts $line
    if {[info exists ::summary]} {
        puts $::summary $line
    }
    incr ::misses
}
proc finish {} {
    set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
    if {$::phase eq "view" && [info exists ::summary]} {
        figure runtime_s [format %.1f $seconds]
    }
    if {[info exists ::summary]} {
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
proc step {what command} {
    note $what
    if {[catch {uplevel #0 $command} message]} {
        miss read [string map {" " _} $what]
        note "$what stopped: $message"
        finish
    }
}

if {$mode ni {func shift} || $corner ni {slow fast} || $phase ni {view flat}
    || ![string is integer -strict $path_count] || $path_count < 1 || ![string is double -strict $tolerance]} {
    miss settings "CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_PHASE=$phase CHECK_PATHS=$path_count"
    note "CHECK_MODE must be func or shift, CHECK_CORNER slow or fast, CHECK_PATHS a count"
    finish
}
file mkdir $out
set summary [open $out/$phase.txt w]
note "mode $mode, corner $corner, lane views in $views, reports in $out"

# Liberty of the corner
# The PDK has no standard-cell view at -55 C, so the fast corner takes the -40 C one beside the SRAMs' -55 C.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libs [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach size {256x64 64x64 256x48} {
    lappend libs $platform/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
lappend libs views/sd_link_tx_$corner.lib
set lane_view $views/oac_lane_$corner.lib
if {$phase eq "view"} {
    lappend libs $lane_view
}

# Netlists and parasitics of the sign-off runs
proc parasitics_file {level} {
    set folder $::signoff_out/$level/parasitics
    set found [glob -nocomplain $folder/${::corner}_*.spef]
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    return $folder/$::corner.spef
}
set top_netlist [setting CHECK_TOP_NETLIST $signoff_out/banjo_oac/layout/final.v]
set lane_netlist [setting CHECK_LANE_NETLIST $signoff_out/oac_lane/layout/final.v]
set top_spef [setting CHECK_TOP_SPEF [parasitics_file banjo_oac]]
set lane_spef [setting CHECK_LANE_SPEF [parasitics_file oac_lane]]
set sdc constraints/banjo_oac_$mode.sdc
set view_sdc $out/view.sdc
set pairs_file $out/pairs.txt
set flat_file $out/flat_slacks.txt

# Check every input is there
set inputs [concat $libs [list $top_netlist $top_spef $sdc]]
if {$phase eq "flat"} {
    lappend inputs $lane_netlist $lane_spef $pairs_file $view_sdc
}
foreach input $inputs {
    if {![file readable $input]} {
        miss input $input
    }
}
if {$misses > 0} {
    note "inputs are missing, nothing was timed"
    finish
}

# Check the lane view is of this corner
# A view names its library's corner in nom_voltage, 1.08 V slow and 1.32 V fast.
if {$phase eq "view"} {
    set channel [open $lane_view]
    set head [read $channel 4000]
    close $channel
    set voltage ""
    regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage
    set expected [dict get {slow 1.08 fast 1.32} $corner]
    if {$voltage eq "" || abs($voltage - $expected) > 1e-6} {
        miss view_corner "[file tail $lane_view]:[expr {$voltage eq "" ? "none" : "${voltage}V"}]"
        note "the view at $corner must be written at $expected V"
        finish
    }
}

# Read and link
foreach lib $libs {
    step "read $lib" [list read_liberty $lib]
}
if {$phase eq "flat"} {
    step "read $lane_netlist" [list read_verilog $lane_netlist]
}
step "read $top_netlist" [list read_verilog $top_netlist]
step "link banjo_oac" {link_design banjo_oac}

# Check each lane is what this phase times it by
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1} {
        miss link "$lane:missing"
        continue
    }
    set hierarchical [get_property $cell is_hierarchical]
    if {$phase eq "flat" && !$hierarchical} {
        miss link "$lane:not_a_netlist"
    }
    if {$phase eq "view" && ($hierarchical || [get_property $cell ref_name] ne "oac_lane")} {
        miss link "$lane:not_the_view"
    }
}
if {$misses > 0} {
    finish
}

# Parasitics and constraints
step "read $top_spef" [list read_spef $top_spef]
if {$phase eq "flat"} {
    foreach lane $lanes {
        step "read $lane_spef into $lane" [list read_spef -path $lane $lane_spef]
    }
}
# Constraints, in the flat session as the view session read them
# Port delays count from the register nearest the mean clock arrival, which over the flat design may stand
# inside a lane. The flat session keeps the view session's reference, so that both time the same budget.
if {$phase eq "view"} {
    set ::clock_tree_built 1
    step "read $sdc" [list read_sdc $sdc]
    write_sdc $view_sdc
} else {
    step "read $view_sdc" [list read_sdc $view_sdc]
}

set boundary {}
foreach lane $lanes {
    set boundary [concat $boundary [get_pins -of_objects [get_cells $lane]]]
}
proc lane_of {name} {
    foreach lane $::lanes {
        if {[string first "$lane/" $name] == 0} {
            return $lane
        }
    }
    return ""
}
proc is_boundary {name} {
    set lane [lane_of $name]
    expr {$lane ne "" && [string first / [string range $name [string length $lane/] end]] < 0}
}

# Flat timing of the pairs that the view session chose
if {$phase eq "flat"} {
    set channel [open $pairs_file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set results [open $flat_file w]
    foreach line $lines {
        lassign $line label check kind start end arguments
        set delay [dict get {setup max hold min} $check]
        set found [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $found] == 0} {
            puts $results [list $label none "" ""]
            note "$label: no flat path for $arguments"
            continue
        }
        set path [lindex $found 0]
        set flat_start [get_full_name [get_property $path startpoint]]
        set flat_end [get_full_name [get_property $path endpoint]]
        set value [get_property $path slack]

        # Arrival at the lane pin, as the first pin inside the lane on the path
        if {$kind eq "arrival"} {
            set value none
            foreach point [get_property $path points] {
                if {[lane_of [get_full_name [get_property $point pin]]] eq [lane_of $end]} {
                    set value [get_property $point arrival]
                    break
                }
            }
        }
        puts $results [list $label $value $flat_start $flat_end]
        report_checks -path_delay $delay {*}$arguments -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew capacitance} -digits 3 >> $out/flat_paths.rpt
    }
    close $results
    note "[llength $lines] paths timed flat"
    finish
}

# Worst paths across the lane boundary with the lanes by their views
# Each pair keeps the view's start and end and passes the same lane pins with the same transition.
file delete $out/view_paths.rpt $out/flat_paths.rpt
set pairs {}
set lines {}
foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack \
        -group_path_count $path_count -endpoint_path_count 1]
    set ranked {}
    foreach path $ends {
        lappend ranked [list [get_property $path slack] $path]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]
    if {[llength $ranked] < $path_count} {
        miss ${check}_paths [llength $ranked]
        continue
    }
    set index 0
    foreach item $ranked {
        lassign $item slack path
        incr index
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set points [get_property $path points]
        set arguments {}

        # A path delay that ends at a lane pin replaces the view's check there, and flat timing has no end
        # at that pin. Such a pair compares the arrival at the pin.
        set kind check
        if {[$path is_path_delay] && [is_boundary $end]} {
            set kind arrival
        }
        if {![is_boundary $start]} {
            lappend arguments -from $start
        }
        set lane_pins {}
        foreach point $points {
            set name [get_full_name [get_property $point pin]]
            if {![is_boundary $name]} {
                continue
            }
            set edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
            lappend arguments -${edge}_through $name
            lappend lane_pins $name
        }
        if {![is_boundary $end]} {
            set edge [expr {[[lindex $points end] edge] eq "^" ? "rise" : "fall"}]
            lappend arguments -${edge}_to $end
        }
        if {[llength $lane_pins] == 0} {
            miss ${check}_${index}_no_lane_pin $start
            continue
        }
        set label ${check}_$index
        set required [get_property $path required]
        set arrival [get_property $path arrival]
        dict set pairs $label [list $check $kind $start $end $slack $required $arrival $lane_pins]
        lappend lines [list $label $check $kind $start $end $arguments]
        report_checks -path_delay $delay {*}$arguments -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew capacitance} -digits 3 >> $out/view_paths.rpt
    }
}
if {[dict size $pairs] == 0} {
    miss pairs none
    finish
}
set channel [open $pairs_file w]
puts $channel [join $lines "\n"]
close $channel

# Time the same pairs flat in a session of its own
note "timing [dict size $pairs] paths flat"
set ::env(CHECK_PHASE) flat
set ::env(CHECK_OUT) $out
file delete $flat_file
set flat_status [catch {exec [info nameofexecutable] -no_splash -exit $script > $out/flat.log 2>@1} message]
unset ::env(CHECK_PHASE)
foreach line [split [exec cat $out/flat.log] "\n"] {
    if {[string match "MISS *" $line]} {
        miss flat_session [lindex $line 1]
    }
}
if {$flat_status != 0 || ![file readable $flat_file]} {
    miss flat_session failed
    note "the flat session failed, see $out/flat.log"
    finish
}
set flat {}
set channel [open $flat_file]
foreach line [split [string trim [read $channel]] "\n"] {
    dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Compare each pair
# The view is optimistic where its slack exceeds the flat slack.
set worst {setup "" hold ""}
dict for {label pair} $pairs {
    lassign $pair check kind start end slack required arrival lane_pins
    if {![dict exists $flat $label] || [lindex [dict get $flat $label] 0] eq "none"} {
        miss ${label}_flat_path none
        continue
    }
    lassign [dict get $flat $label] flat_slack flat_start flat_end
    if {![string is double -strict $flat_slack]} {
        miss ${label}_flat_slack $flat_slack
        continue
    }

    # Check both timings took the same ends
    set unlike {}
    if {[is_boundary $start]} {
        if {[lane_of $flat_start] ne [lane_of $start]} {
            lappend unlike "start $flat_start outside [lane_of $start]"
        }
    } elseif {$flat_start ne $start} {
        lappend unlike "start $flat_start"
    }
    if {[is_boundary $end]} {
        if {[lane_of $flat_end] ne [lane_of $end]} {
            lappend unlike "end $flat_end outside [lane_of $end]"
        }
    } elseif {$flat_end ne $end} {
        lappend unlike "end $flat_end"
    }
    if {[llength $unlike] > 0} {
        miss ${label}_unlike_pair [string map {" " _} [join $unlike ,]]
        continue
    }

    if {$kind eq "arrival"} {
        set flat_slack [expr {$check eq "setup" ? $required - $flat_slack : $flat_slack - $required}]
    }
    set optimism [expr {$slack - $flat_slack}]
    figure $label "view [ns $slack] flat [ns $flat_slack] optimism [ns $optimism] $start -> $end via [join $lane_pins ,][expr {$kind eq "arrival" ? " (arrival at the pin)" : ""}]"
    if {[dict get $worst $check] eq "" || $optimism > [dict get $worst $check]} {
        dict set worst $check $optimism
    }
    if {$optimism > $tolerance} {
        miss ${label}_optimism "[ns $optimism] [lindex $lane_pins 0]"
    }
}
foreach check {setup hold} {
    if {[dict get $worst $check] ne ""} {
        figure ${check}_worst_optimism [ns [dict get $worst $check]]
    }
}
figure tolerance [ns $tolerance]
finish
