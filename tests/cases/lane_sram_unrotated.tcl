# Lane with one state SRAM left unrotated

# Placed lane from CASE_LEFS and CASE_DEF
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set macro [$block findInst u_state_g.u_macro]
if { $macro eq "NULL" } {
  puts "lane_sram_unrotated: no u_state_g.u_macro in $::env(CASE_DEF)"
  exit 1
}
# Turn u_state_g back to R0 in place, for CASE_OUT
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM
write_def $::env(CASE_OUT)
puts "lane_sram_unrotated: wrote $::env(CASE_OUT) with u_state_g at R0"
