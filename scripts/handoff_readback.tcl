# Read-back of one hand-off view

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

# Settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set view [setting READBACK_VIEW ""]
set folder [setting READBACK_DIR build/handoff]
set out [setting READBACK_OUT build/handoff_work]
set platform [setting READBACK_PLATFORM /opt/orfs/flow/platforms/ihp-sg13g2]
set macros [setting READBACK_MACROS {256x64 64x64 256x48}]
set top [setting READBACK_TOP banjo_oac]
set blocks [setting READBACK_BLOCKS {oac_lane sd_link_tx}]
if {[info commands set_thread_count] ne ""} {
    set_thread_count [setting READBACK_THREADS 2]
}
lassign [split $view :] kind level detail

proc note {text} {
    puts "readback: $::view: $text"
}
proc fail {text} {
    puts "readback: $::view: FAIL $text"
    exit 1
}
proc pass {text} {
    puts "readback: $::view: pass, $text"
    exit 0
}
proc plural {count noun} {
    return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}
proc need {file} {
    if {![file readable $file]} {
        fail "no $file"
    }
    return $file
}

# Warnings and errors of one command, which is printed and counted
proc counted {command} {
    set failed [catch {sta::with_output_to_variable text {uplevel #0 $command}} message]
    puts -nonewline $text
    if {$failed} {
        fail "[lindex $command 0] stopped: $message"
    }
    return [regexp -all -line {^\[(WARNING|ERROR)} $text]
}

# PDK views of a corner
# The PDK has no standard-cell view at -55 C, so the fast corner takes the -40 C one beside the SRAMs' -55 C.
proc kit_libs {corner} {
    set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set libs [list $::platform/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach size $::macros {
        lappend libs $::platform/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
    }
    return $libs
}
proc kit_lefs {} {
    set lefs [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef]
    foreach size $::macros {
        lappend lefs $::platform/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    }
    return $lefs
}

# Link a level's netlist with the PDK's views and, at the top, the blocks' hand-off views
proc link_level {level corner} {
    set lefs [kit_lefs]
    set libs [kit_libs $corner]
    if {$level eq $::top} {
        foreach block $::blocks {
            lappend lefs [need $::folder/$block/$block.lef]
            lappend libs [need $::folder/$block/${block}_$corner.lib]
        }
    }
    foreach lef $lefs {
        read_lef [need $lef]
    }
    foreach lib $libs {
        read_liberty [need $lib]
    }
    read_verilog [need $::folder/$level/$level.v]
    if {[catch {link_design $level} message]} {
        fail "$level.v does not link: $message"
    }

    # Count the cells by master and check each has a timing view
    set masters {}
    set unbound {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            fail "$level.v holds the module [get_property $cell ref_name] as [get_full_name $cell]"
        }
        set master [get_property $cell ref_name]
        dict incr masters $master
        if {[get_property $cell liberty_cell] in {"" NULL}} {
            dict set unbound $master 1
        }
    }
    if {[dict size $unbound] > 0} {
        fail "cells of $level.v without a timing view: [lsort [dict keys $unbound]]"
    }
    set large {}
    foreach master [lsort [dict keys $masters]] {
        if {[string match sg13g2_* $master]} {
            continue
        }
        lappend large "[dict get $masters $master] $master"
    }
    if {$level eq $::top} {
        foreach block $::blocks {
            if {![dict exists $masters $block]} {
                fail "$level.v places no $block"
            }
        }
    }
    note "$level.v linked at $corner: [llength [get_cells -hierarchical *]] cells of [dict size $masters] masters, among them [join $large {, }]"
}

# Signal pins of a block's abstract
proc lef_pins {block} {
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} {
        fail "$block.lef holds no macro $block"
    }
    set pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            dict set pins [$term getName] [string tolower [$term getIoType]]
        }
    }
    return $pins
}

switch -- $kind {
    liberty {
        # One corner's timing view of a block against its abstract, with its arcs listed for the comparison
        set lib [need $folder/$level/${level}_$detail.lib]
        read_lef [need $platform/lef/sg13g2_tech.lef]
        read_lef [need $folder/$level/$level.lef]
        set pins [lef_pins $level]
        set warnings [counted [list read_liberty $lib]]
        set cells [get_lib_cells -quiet */$level]
        if {[llength $cells] != 1} {
            fail "[file tail $lib] holds [llength $cells] cells named $level"
        }
        set cell [lindex $cells 0]
        set lib_pins {}
        foreach pin [get_lib_pins -of_objects $cell] {
            dict set lib_pins [get_name $pin] [get_property $pin direction]
        }
        foreach pin [dict keys $pins] {
            if {![dict exists $lib_pins $pin]} {
                fail "$pin of $level.lef is not in [file tail $lib]"
            }
            if {[dict get $lib_pins $pin] ne [dict get $pins $pin]} {
                fail "$pin is [dict get $pins $pin] in $level.lef and [dict get $lib_pins $pin] in [file tail $lib]"
            }
        }
        foreach pin [dict keys $lib_pins] {
            if {![dict exists $pins $pin]} {
                fail "$pin of [file tail $lib] is not in $level.lef"
            }
        }
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            dict set arcs "[get_name [$arc_set from]] [get_name [$arc_set to]] [$arc_set role]" 1
        }
        file mkdir $out
        set channel [open $out/arcs_${level}_$detail.txt w]
        puts $channel [join [lsort [dict keys $arcs]] "\n"]
        close $channel
        pass "[dict size $pins] pins as in $level.lef, [dict size $arcs] kinds of timing arc, [plural $warnings warning] while reading"
    }
    model {
        # The behavioral model's ports against the abstract
        set model [need $folder/$level/${level}_model.v]
        read_lef [need $platform/lef/sg13g2_tech.lef]
        read_lef [need $folder/$level/$level.lef]
        set pins [lef_pins $level]
        set channel [open $model]
        set text [read $channel]
        close $channel
        if {![regexp "module\\s+$level\\s*\\((\[^;\]*)\\);" $text -> header]} {
            fail "[file tail $model] declares no module $level with its ports"
        }
        set ports {}
        foreach item [split $header ,] {
            if {![regexp {^\s*(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$} $item -> direction high low name]} {
                fail "cannot read the port '[string trim $item]' of [file tail $model]"
            }
            if {$high eq ""} {
                dict set ports $name $direction
                continue
            }
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
        foreach pin [lsort [concat [dict keys $pins] [dict keys $ports]]] {
            if {![dict exists $pins $pin] || ![dict exists $ports $pin] || [dict get $pins $pin] ne [dict get $ports $pin]} {
                fail "$pin differs between [file tail $model] and $level.lef"
            }
        }
        pass "[dict size $ports] port bits of [file tail $model] as in $level.lef"
    }
    parasitics {
        # A level's SPEF of one corner on its netlist
        link_level $level $detail
        set spef [need $folder/$level/${level}_$detail.spef]
        set warnings [counted [list read_spef $spef]]
        if {$warnings > 0} {
            fail "[plural $warnings warning] while reading [file tail $spef]"
        }
        sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated} $annotation]} {
            fail "the annotation report was not understood"
        }
        set unannotated {}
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
            lappend unannotated $name
        }
        if {[llength $unannotated] > 0} {
            fail "nets with a load but no parasitics: [llength $unannotated], driven by [join [lrange $unannotated 0 4] {, }]"
        }
        set nets [llength [get_nets -hierarchical *]]
        pass "[file tail $spef] annotates every net with a load ($nets nets, $unloaded drivers with no load), no warnings"
    }
    constraints {
        # A mode's SDC on the level's netlist, read and written again
        link_level $level slow
        set sdc [need $folder/$level/${level}_$detail.sdc]
        set warnings [counted [list read_sdc $sdc]]
        if {$warnings > 0} {
            fail "[plural $warnings warning] while reading [file tail $sdc]"
        }
        file mkdir $out
        set again $out/again_${level}_$detail.sdc
        write_sdc -no_timestamp $again
        set texts {}
        set commands {}
        foreach file [list $sdc $again] {
            set channel [open $file]
            set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*(#|$)}]
            close $channel
            lappend texts $lines
        }
        if {[lindex $texts 0] ne [lindex $texts 1]} {
            fail "[file tail $sdc] comes out of the timer changed, see $again"
        }
        foreach line [lindex $texts 0] {
            if {[regexp {^([a-z_]+)\s} $line -> command]} {
                dict incr commands $command
            }
        }
        set counts [lmap command [lsort [dict keys $commands]] {list [dict get $commands $command] $command}]
        pass "[file tail $sdc] read with no warning and written back the same: [join $counts {, }]"
    }
    compare {
        # Every corner's view of a block has the same arcs
        foreach block [concat [list $top] $blocks] {
            set lists {}
            foreach corner {slow typ fast} {
                set file [need $out/arcs_${block}_$corner.txt]
                set channel [open $file]
                dict set lists $corner [read $channel]
                close $channel
            }
            foreach corner {typ fast} {
                if {[dict get $lists $corner] ne [dict get $lists slow]} {
                    fail "the $corner view of $block has other arcs than the slow one (compare $out/arcs_${block}_slow.txt and ${block}_$corner.txt)"
                }
            }
            note "$block: the same [llength [split [string trim [dict get $lists slow]] "\n"]] kinds of arc at slow, typ and fast"
        }
        pass "each block's views agree"
    }
    default {
        fail "READBACK_VIEW must be liberty:LEVEL:CORNER, model:BLOCK, parasitics:LEVEL:CORNER, constraints:LEVEL:MODE or compare"
    }
}
