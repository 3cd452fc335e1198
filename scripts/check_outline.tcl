# Outline, utilization and channel check of a partition

# Count failures and misses
set failures 0
set misses {}
proc fail { text } {
  puts "check_outline: FAIL $text"
  incr ::failures
}
proc report { text } {
  puts "check_outline: $text"
}

# Targets
set utilization_start 56.0
set max_channel 25.0
set aspect_band { 1.9 2.1 }
set partition_master oac_lane

# Keys listed in the pending file of CHECK_PENDING stay open instead of failing
set listed {}
if { [info exists ::env(CHECK_PENDING)] } {
  set channel [open $::env(CHECK_PENDING)]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^([A-Za-z0-9_]+)\s+\S} $line -> key] } { lappend listed $key }
  }
  close $channel
}
proc miss { key figure text } {
  lappend ::misses $key
  if { $key in $::listed } {
    puts "check_outline: OPEN $text (listed as $key)"
  } else {
    puts "check_outline: FAIL $text"
    puts "MISS $key $figure"
    incr ::failures
  }
}

# Flow settings from the level's config.mk in CHECK_CONFIG
set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel
foreach name { DIE_AREA CORE_AREA } {
  if { ![dict exists $settings $name] || [llength [dict get $settings $name]] != 4 } {
    puts "check_outline: FAIL the flow settings in $::env(CHECK_CONFIG) give no $name of four numbers"
    exit 1
  }
}

# Design from CHECK_LEFS (technology LEF first) and CHECK_DEF
if { ![file readable $::env(CHECK_DEF)] } {
  puts "check_outline: FAIL no $::env(CHECK_DEF)"
  exit 1
}
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { double($value) / $::dbu }] }
report "level $level from $::env(CHECK_DEF)"

# Die from the DEF, core from the flow settings
# The top has rows only in its southern strip, so the rows' bounding box is not its core.
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach value $die_box setting [dict get $settings DIE_AREA] {
  if { abs($value - $setting) > 0.001 } {
    fail "the DEF's die ($die_box) is not DIE_AREA ([dict get $settings DIE_AREA])"
    break
  }
}
lassign [dict get $settings CORE_AREA] core_lx core_ly core_ux core_uy
set rows [$block getCoreArea]
if { [um [$rows xMin]] < $core_lx - 0.001 || [um [$rows yMin]] < $core_ly - 0.001 \
  || [um [$rows xMax]] > $core_ux + 0.001 || [um [$rows yMax]] > $core_uy + 0.001 } {
  fail "rows reach beyond CORE_AREA ([dict get $settings CORE_AREA])"
}

# Report die and core sizes and the aspect ratio
lassign $die_box die_lx die_ly die_ux die_uy
set die_width [expr { $die_ux - $die_lx }]
set die_height [expr { $die_uy - $die_ly }]
set core_width [expr { $core_ux - $core_lx }]
set core_height [expr { $core_uy - $core_ly }]
set aspect [expr { max($die_width, $die_height) / min($die_width, $die_height) }]
report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
report [format "core margins west %.2f, south %.2f, east %.2f, north %.2f um" \
  [expr { $core_lx - $die_lx }] [expr { $core_ly - $die_ly }] [expr { $die_ux - $core_ux }] [expr { $die_uy - $core_uy }]]

# Judge the aspect of the outline; a partition's own aspect is a figure only
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $partition_master } { lappend partitions $inst }
}
lassign $aspect_band aspect_low aspect_high
if { [llength $partitions] == 0 } {
  report [format "aspect %.3f (long side over short side; the outline target applies to the top)" $aspect]
} elseif { $aspect < $aspect_low || $aspect > $aspect_high } {
  miss outline_${level}_aspect [format %.3f $aspect] [format "aspect %.3f lies outside %.1f to %.1f" $aspect $aspect_low $aspect_high]
} else {
  report [format "pass aspect %.3f, within %.1f to %.1f" $aspect $aspect_low $aspect_high]
}

# Area of a box inside the core, in um2
proc core_area { box } {
  set width [expr { min([um [$box xMax]], $::core_ux) - max([um [$box xMin]], $::core_lx) }]
  set height [expr { min([um [$box yMax]], $::core_uy) - max([um [$box yMin]], $::core_ly) }]
  return [expr { max($width, 0.0) * max($height, 0.0) }]
}

# Sum cell, macro and partition areas
# Fill and decap cells (CORE SPACER) count as free room.
set core_area [expr { $core_width * $core_height }]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set partition_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } { incr unplaced }
  if { [$master isBlock] } {
    set area [core_area [$inst getBBox]]
    if { [$master getName] eq $partition_master } {
      set partition_area [expr { $partition_area + $area }]
    } else {
      set macro_area [expr { $macro_area + $area }]
      incr macro_count
    }
  } elseif { [$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_SPACER" } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    incr cell_count
  }
}
if { $unplaced > 0 } { fail "$unplaced instances are not placed" }
report [format "%d standard cells, %.0f um2; %d macros, %.0f um2; %d partitions, %.0f um2; core %.0f um2" \
  $cell_count $cell_area $macro_count $macro_area [llength $partitions] $partition_area $core_area]

# Report utilization against the starting target
set total [expr { 100.0 * ($cell_area + $macro_area + $partition_area) / $core_area }]
set cells_only [expr { 100.0 * $cell_area / ($core_area - $macro_area - $partition_area) }]
set counted [expr { [llength $partitions] > 0 ? "cells, macros and partitions" : "cells and macros" }]
report [format "utilization %.1f%% (%s over the core), target: starts at %.0f%%" $total $counted $utilization_start]
report [format "standard-cell utilization %.1f%% (cells over the core less macros)" $cells_only]
if { [llength $partitions] > 0 } {
  set own [expr { 100.0 * ($cell_area + $macro_area) / ($core_area - $partition_area) }]
  report [format "own utilization %.1f%% (cells and macros over the core less the partitions), a figure only: the start at %.0f%% applies to the partition" \
    $own $utilization_start]
}

# Judge channels between partitions and to the die edges
# The partitions stand in one row along the north edge, so their south sides face the strip, not a channel.
if { [llength $partitions] > 0 } {
  set partitions [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $partitions]
  set first [lindex $partitions 0]
  set last [lindex $partitions end]
  set channels [list \
    [list [$first getName]_west [um [expr { [[$first getBBox] xMin] - [$die xMin] }]] "[$first getName] to the west edge"] \
    [list [$last getName]_east [um [expr { [$die xMax] - [[$last getBBox] xMax] }]] "[$last getName] to the east edge"]]
  foreach inst $partitions {
    set box [$inst getBBox]
    set name [$inst getName]
    lappend channels [list ${name}_north [um [expr { [$die yMax] - [$box yMax] }]] "$name to the north edge"]
  }
  foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    if { [$left_box yMax] <= [$right_box yMin] || [$right_box yMax] <= [$left_box yMin] } {
      fail "[$left getName] and [$right getName] do not face each other across a channel"
      continue
    }
    lappend channels [list [$left getName]_[$right getName] [um [expr { [$right_box xMin] - [$left_box xMax] }]] \
      "[$left getName] to [$right getName]"]
  }
  foreach entry $channels {
    lassign $entry name width text
    if { $width < 0.0 || $width > $max_channel } {
      miss outline_${level}_channel_$name [format %.2f $width] [format "channel %s is %.2f um, outside 0 to %.0f um" $text $width $max_channel]
    } else {
      report [format "pass channel %s %.2f um" $text $width]
    }
  }
}

# Open keys of this level whose target is met
foreach key $listed {
  if { [string match "outline_${level}_*" $key] && $key ni $misses } {
    fail "$key is listed as pending but its target is met; remove the row"
  }
}

if { $failures > 0 } {
  report "$failures failures"
  exit 1
}
set open [llength $misses]
if { $open > 0 } {
  report "$open misses open as pending, no other failure"
} else {
  report "all checks pass"
}
