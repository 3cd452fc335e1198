# Lane plan geometry

# The flow sources hooks inside a procedure; procedures here read these as globals.
global plan plan_block plan_dbu plan_core plan_die plan_state_master plan_rowbuf_master plan_free

# Outline and units
set plan_block [ord::get_db_block]
set plan_dbu [$plan_block getDbUnitsPerMicron]
set plan_core [$plan_block getCoreArea]
set plan_die [$plan_block getDieArea]
foreach { key box method } {
  core_lx plan_core xMin core_ly plan_core yMin core_ux plan_core xMax core_uy plan_core yMax
  die_ux plan_die xMax die_uy plan_die yMax
} {
  set plan($key) [expr { double([[set $box] $method]) / $plan_dbu }]
}

# Macro sizes, turned R90
set plan_state_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set plan_rowbuf_master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set plan(state_width) [expr { double([$plan_state_master getHeight]) / $plan_dbu }]
set plan(rowbuf_width) [expr { double([$plan_rowbuf_master getHeight]) / $plan_dbu }]
set plan(column_height) [expr { double([$plan_state_master getWidth]) / $plan_dbu }]

# Site grid
set plan(site_width) 0.48
set plan(row_height) 3.78
proc plan_snap { value step } {
  return [expr { round($value / $step) * $step }]
}

# Columns and strips, west to east: r | strip | g b | strip | rowbuf
set plan(back_gap) 4.8
set plan_free [expr { $plan(core_ux) - $plan(core_lx) - 3 * $plan(state_width) \
  - $plan(rowbuf_width) - $plan(back_gap) }]
set plan(strip_width) [plan_snap [expr { $plan_free / 2.0 }] $plan(site_width)]
set plan(r_x) $plan(core_lx)
set plan(strip1_lx) [expr { $plan(r_x) + $plan(state_width) }]
set plan(g_x) [expr { $plan(strip1_lx) + $plan(strip_width) }]
set plan(b_x) [expr { $plan(g_x) + $plan(state_width) + $plan(back_gap) }]
set plan(strip2_lx) [expr { $plan(b_x) + $plan(state_width) }]
set plan(rowbuf_x) [expr { $plan(core_ux) - $plan(rowbuf_width) }]
set plan(strip2_ux) $plan(rowbuf_x)
set plan(strip1_ux) $plan(g_x)
set plan(column_y) $plan(core_ly)
set plan(column_top) [expr { $plan(column_y) + $plan(column_height) }]
