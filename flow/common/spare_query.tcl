# Spare cells of a layout and their state

# Each line gives a spare's name, master, centre in database units, its state and the tie net of its group.
# A gate or flop is free while every input is on a spare tie net and its output drives nothing. A tie cell
# is listed with the net that it drives, and a diode is free while it is on no net.
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]

proc on_spare_tie { net } {
  return [expr { $net ne "NULL" && [regexp {^spare_g[0-9]+_(lo_[0-9]+|hi)$} [$net getName]] }]
}

set counts [dict create]
set channel [open $::env(ECO_SPARES) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } { continue }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set group [lindex [split $name _] 1]
  set state free
  set tie -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } { continue }
    if { [$iterm isOutputSignal] } {
      if { [string match sg13g2_tie* $master] } {
        set tie [expr { $net eq "NULL" ? "-" : [$net getName] }]
        continue
      }
      if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } { set state used }
    } elseif { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
      if { $net ne "NULL" } { set state used }
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      continue
    } elseif { ![on_spare_tie $net] } {
      set state used
    }
  }
  puts $channel "$name $master $x $y $state $group $tie"
  dict incr counts $state
}
close $channel
puts "spare_cells: [dict get [dict merge {free 0 used 0} $counts] free] free and [dict get [dict merge {free 0 used 0} $counts] used] used spares in $::env(ECO_SPARES)"
