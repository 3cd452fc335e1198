# Lane pin times in the routed top

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

# Settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set mode [setting BUDGET_MODE ""]
set corner [setting BUDGET_CORNER ""]
set out [setting BUDGET_OUT build/budgets/${mode}_$corner.txt]
set platform [setting BUDGET_PLATFORM /opt/orfs/flow/platforms/ihp-sg13g2]
set signoff_out [setting BUDGET_SIGNOFF_OUT build/signoff]
set top [setting BUDGET_TOP banjo_oac]
set lane_cell [setting BUDGET_LANE oac_lane]
set clock_name [setting BUDGET_CLOCK clk]
set macros [setting BUDGET_MACROS {256x64 64x64 256x48}]
set_thread_count [setting BUDGET_THREADS 2]

proc note {text} {
    puts "check_budgets: $text"
}
proc fail {text} {
    puts "check_budgets: FAIL $text"
    exit 1
}
if {$mode ni {func shift} || $corner ni {slow typ fast}} {
    fail "BUDGET_MODE must be func or shift and BUDGET_CORNER slow, typ or fast, not '$mode' and '$corner'"
}

# Views of the corner
# The PDK has no standard-cell view at -55 C, so the fast corner takes the -40 C one beside the SRAMs' -55 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libs [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach size $macros {
    lappend libs $platform/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
lappend libs views/sd_link_tx_$corner.lib

# Netlists and parasitics of the sign-off runs
# The sign-off writes each netlist from the routed DEF with the antenna diodes, which its SPEF holds too
# and the flow's own netlist leaves out.
proc parasitics_file {level} {
    set found [glob -nocomplain $::signoff_out/$level/parasitics/${::corner}_*.spef]
    if {[llength $found] != 1} {
        fail "expected one $::corner SPEF in $::signoff_out/$level/parasitics, found [llength $found]"
    }
    return [lindex $found 0]
}
set top_netlist [setting BUDGET_TOP_NETLIST $signoff_out/$top/layout/final.v]
set lane_netlist [setting BUDGET_LANE_NETLIST $signoff_out/$lane_cell/layout/final.v]
set top_spef [setting BUDGET_TOP_SPEF [parasitics_file $top]]
set lane_spef [setting BUDGET_LANE_SPEF [parasitics_file $lane_cell]]
set sdc [setting BUDGET_SDC constraints/${top}_$mode.sdc]
foreach input [concat $libs [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc]] {
    if {![file readable $input]} {
        fail "no $input"
    }
}

# Read and link the flat design
foreach lib $libs {
    read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $top
set lanes [get_cells -quiet -filter "ref_name == $lane_cell"]
if {[llength $lanes] == 0} {
    fail "$top holds no $lane_cell"
}
foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
        fail "[get_full_name $lane] is linked to a view, not to its netlist"
    }
}
note "$mode mode, $corner corner: [llength $lanes] lanes, [join [lmap lane $lanes {get_full_name $lane}]]"

# Read the parasitics of the top and of each lane
read_spef $top_spef
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
}

# Check that every driver with a load is annotated
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
        set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 1 && [llength [get_fanout -from $driver -pin_levels 1]] <= 1} {
        incr unloaded
        continue
    }
    incr unannotated
    note "no parasitics on the net of $name"
}
if {![regexp {Found \d+ unannotated} $annotation]} {
    fail "the annotation report was not understood"
}
if {$unannotated > 0} {
    fail "$unannotated loaded drivers have no parasitics"
}
note "every loaded net is annotated; $unloaded drivers have no load"

# Constraints of the mode, with the clock tree built
set ::clock_tree_built 1
read_sdc $sdc
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    fail "$sdc defines no clock $clock_name"
}
set period [get_property $clock period]

# Times of a pin, ns; empty where the pin is not timed
proc time_of {pin property} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    return $values
}
proc worst {values side} {
    if {[llength $values] == 0} {
        return -
    }
    return [format %.4f [tcl::mathfunc::$side {*}$values]]
}

# Mean clock arrival of each lane's registers, early and late
# The lane's port delays count from a register near the mean: from its late arrival where the data
# is launched or captured late (input setup, output hold), else from its early one. Macros and clock
# gates are no sinks of the tree and are left out.
set table [open $out w]
puts $table "mode $mode"
puts $table "corner $corner"
puts $table "period $clock_name [format %.4f $period]"
set clock_pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
foreach lane $lanes {
    set lane_name [get_full_name $lane]
    set early_times {}
    set late_times {}
    foreach pin $clock_pins {
        set cell [$pin instance]
        if {[string first "$lane_name/" [get_full_name $cell]] != 0} {
            continue
        }
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        set early [time_of $pin arrival_min]
        set late [time_of $pin arrival_max]
        if {[llength $early] == 0 || [llength $late] == 0} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        lappend early_times [lindex $early 0]
        lappend late_times [lindex $late 0]
    }
    set count [llength $early_times]
    if {$count == 0} {
        fail "$lane_name has no register on the rising edge of $clock_name"
    }
    set early_mean [expr {[tcl::mathop::+ {*}$early_times] / $count}]
    set late_mean [expr {[tcl::mathop::+ {*}$late_times] / $count}]
    puts $table "reference $lane_name [format %.4f $early_mean] [format %.4f $late_mean] $count"
    note "$lane_name: mean clock arrival [format %.3f $early_mean] ns early, [format %.3f $late_mean] ns late, over $count registers"
}

# Times at each lane pin
# A pin is no timing node in the flat design, so its input is timed at the lane's loads and its output
# at the lane's driver. The lane's own wire from the pin is then counted against the top, and so is the
# input driver that the lane's SDC adds to each input delay.
set counts {}
foreach lane $lanes {
    set lane_name [get_full_name $lane]
    foreach pin [get_pins -of_objects $lane] {
        set port [get_property $pin name]
        set direction [get_property $pin direction]
        set net [[$pin term] net]
        if {$net eq "NULL"} {
            fail "no net behind $lane_name/$port inside the lane"
        }
        set inside [get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]
        if {[llength $inside] == 0} {
            puts $table "pin $lane_name $port $direction open - - - -"
            dict incr counts open
            continue
        }
        if {$direction eq "input"} {
            set late {}
            set early {}
            foreach load $inside {
                set late [concat $late [time_of $load arrival_max]]
                set early [concat $early [time_of $load arrival_min]]
            }
            if {[llength $late] == 0} {
                set value [sta::pin_sim_logic_value [lindex $inside 0]]
                set status [expr {$value in {0 1} ? "constant" : "untimed"}]
            } else {
                set status timed
            }
            puts $table "pin $lane_name $port input $status [worst $late max] [worst $early min] - -"
        } else {
            set driver [lindex $inside 0]
            set setup {}
            set hold {}
            foreach edge {rise fall} {
                set arrival [get_property $driver arrival_max_$edge]
                set slack [get_property $driver slack_max_$edge]
                if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($arrival) < 1e6 && abs($slack) < 1e6} {
                    lappend setup [expr {$arrival + $slack}]
                }
                set arrival [get_property $driver arrival_min_$edge]
                set slack [get_property $driver slack_min_$edge]
                if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($arrival) < 1e6 && abs($slack) < 1e6} {
                    lappend hold [expr {$arrival - $slack}]
                }
            }
            if {[llength $setup] > 0} {
                set status timed
            } elseif {[llength [get_fanout -from $pin -pin_levels 1]] <= 1} {
                set status unloaded
            } else {
                set status unconstrained
            }
            puts $table "pin $lane_name $port output $status - - [worst $setup min] [worst $hold max]"
        }
        dict incr counts $status
    }
}
close $table
note "lane pins: [join [lmap {status count} $counts {list $count $status}] {, }]; table in $out"
