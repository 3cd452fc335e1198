# Top with one lane moved to a 40 um channel

# Placed top from CASE_LEFS and CASE_DEF
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [$block findInst u_lane0]
set lane [$block findInst u_lane1]
if { $west eq "NULL" || $lane eq "NULL" } {
  puts "outline_lane_channel: no u_lane0 or u_lane1 in $::env(CASE_DEF)"
  exit 1
}

# Shift u_lane1 east until 40 um separate it from u_lane0
# Its channel to u_lane2 shrinks by as much and stays open, so only one channel is over the limit.
set target [expr { [[$west getBBox] xMax] + round(40.0 * $dbu) }]
lassign [$lane getLocation] x y
set shift [expr { $target - [[$lane getBBox] xMin] }]
$lane setPlacementStatus PLACED
$lane setLocation [expr { $x + $shift }] $y
$lane setPlacementStatus FIRM
write_def $::env(CASE_OUT)
puts "outline_lane_channel: wrote $::env(CASE_OUT) with u_lane1 moved [expr { double($shift) / $dbu }] um east"
