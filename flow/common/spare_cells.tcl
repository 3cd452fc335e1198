# Spare cells for metal-only changes

set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_core [$::spare_block getCoreArea]

# Clamp a point into the core
proc spare_clamp { x y } {
  set core $::spare_core
  set margin [expr { round(10.0 * $::spare_dbu) }]
  set x [expr { max([$core xMin] + $margin, min([$core xMax] - $margin, $x)) }]
  set y [expr { max([$core yMin] + $margin, min([$core yMax] - $margin, $y)) }]
  return [list $x $y]
}

# Make one cell of a group beside its centre, for detailed placement to legalize
proc spare_cell { group name master_name x y } {
  set master [$::spare_db findMaster $master_name]
  if { $master eq "NULL" } { utl::error FLW 861 "Spare cells: no master $master_name." }
  set inst [odb::dbInst_create $::spare_block $master "spare_${group}_$name"]
  lassign [spare_clamp $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Groups over the logic, made in a procedure of their own since the flow sources hooks inside one
proc spare_cells_place {} {
  global spare_block spare_db spare_dbu spare_core
  # Cells of one group; a later change finds them by the spare_ prefix
  set spare_gates {
    inv_1 2 nand2_1 2 nor2_1 2 mux2_1 1 xor2_1 1 a21oi_1 1 o21ai_1 1 a22oi_1 1 buf_2 1
  }
  set spare_flops 2
  set spare_flop_master sg13g2_sdfrbpq_1
  set spare_tie_fanout 8

  # Logic cells placed so far, with their centres
  set spare_logic {}
  foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } { continue }
    if { [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] } { continue }
    if { ![$inst isPlaced] } { continue }
    set box [$inst getBBox]
    lappend spare_logic [list [$inst getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  # Group centres: one a grid tile that holds logic, at the tile's own centroid
  lassign $::env(SPARE_GRID) columns rows
  set core_lx [$spare_core xMin]
  set core_ly [$spare_core yMin]
  set tile_w [expr { ([$spare_core xMax] - $core_lx) / $columns }]
  set tile_h [expr { ([$spare_core yMax] - $core_ly) / $rows }]
  array set tile_count {}
  array set tile_x {}
  array set tile_y {}
  foreach cell $spare_logic {
    lassign $cell name x y
    set column [expr { max(0, min($columns - 1, ($x - $core_lx) / $tile_w)) }]
    set row [expr { max(0, min($rows - 1, ($y - $core_ly) / $tile_h)) }]
    set key "$column,$row"
    if { ![info exists tile_count($key)] } {
      set tile_count($key) 0
      set tile_x($key) 0
      set tile_y($key) 0
    }
    incr tile_count($key)
    set tile_x($key) [expr { $tile_x($key) + $x }]
    set tile_y($key) [expr { $tile_y($key) + $y }]
  }
  set centres {}
  foreach key [lsort -dictionary [array names tile_count]] {
    if { $tile_count($key) < $::env(SPARE_MIN_CELLS) } { continue }
    lappend centres [list grid_$key [expr { $tile_x($key) / $tile_count($key) }] [expr { $tile_y($key) / $tile_count($key) }]]
  }

  # More groups where changes land, on a ring around the centroid of the named logic
  set ring [expr { round(60.0 * $spare_dbu) }]
  foreach { pattern groups } $::env(SPARE_FOCUS) {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach cell $spare_logic {
      lassign $cell name x y
      if { [string match $pattern $name] } {
        incr count
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
    }
    if { $count == 0 } {
      utl::error FLW 860 "Spare cells: no placed cell matches $pattern."
    }
    set x [expr { $sum_x / $count }]
    set y [expr { $sum_y / $count }]
    for { set index 0 } { $index < $groups } { incr index } {
      set angle [expr { 2 * acos(-1) * $index / $groups }]
      lappend centres [list "$pattern" [expr { round($x + $ring * cos($angle)) }] [expr { round($y + $ring * sin($angle)) }]]
    }
  }


  # Groups along a band where a change's cells will land, evenly spaced on its long axis
  if { [info exists ::env(SPARE_BANDS_TCL)] } {
    source $::env(SPARE_BANDS_TCL)
    foreach band $spare_bands {
      lassign $band name x1 y1 x2 y2 groups
      for { set index 0 } { $index < $groups } { incr index } {
        set fraction [expr { ($index + 0.5) / $groups }]
        if { $x2 - $x1 >= $y2 - $y1 } {
          set x [expr { $x1 + ($x2 - $x1) * $fraction }]
          set y [expr { ($y1 + $y2) / 2.0 }]
        } else {
          set x [expr { ($x1 + $x2) / 2.0 }]
          set y [expr { $y1 + ($y2 - $y1) * $fraction }]
        }
        lappend centres [list $name [expr { round($x * $spare_dbu) }] [expr { round($y * $spare_dbu) }]]
      }
    }
  }

  set clock_net [$spare_block findNet $::env(SPARE_CLOCK)]
  if { $clock_net eq "NULL" } { utl::error FLW 862 "Spare cells: no clock net $::env(SPARE_CLOCK)." }
  set step [expr { round(6.0 * $spare_dbu) }]
  set group_index 0
  set made 0
  foreach centre $centres {
    lassign $centre origin cx cy
    set group [format g%02d $group_index]
    incr group_index
    set slot 0

    # Gates and flops, their inputs gathered for the tie cells
    set inputs {}
    set insts {}
    set nets {}
    foreach { function copies } $spare_gates {
      for { set copy 0 } { $copy < $copies } { incr copy } {
        set x [expr { $cx + ($slot % 4) * $step }]
        set y [expr { $cy + ($slot / 4 % 3) * $step }]
        incr slot
        set inst [spare_cell $group [regsub {_\d+$} $function ""]_$copy sg13g2_$function $x $y]
        lappend insts $inst
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } { lappend inputs $iterm }
        }
      }
    }
    for { set copy 0 } { $copy < $spare_flops } { incr copy } {
      set inst [spare_cell $group sdfrbpq_$copy $spare_flop_master [expr { $cx - 3 * $step }] [expr { $cy + $copy * $step }]]
      lappend insts $inst
      [$inst findITerm CLK] connect $clock_net
      foreach pin { D SCD SCE RESET_B } { lappend inputs [$inst findITerm $pin] }
    }

    # Tie cells: the low side feeds every spare input, a cell for each eight pins
    set ties [expr { ([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout }]
    for { set tie 0 } { $tie < $ties } { incr tie } {
      set inst [spare_cell $group tielo_$tie sg13g2_tielo [expr { $cx - 4 * $step }] [expr { $cy + $tie * $step }]]
      set net [odb::dbNet_create $spare_block "spare_${group}_lo_$tie"]
      [$inst findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr { $tie * $spare_tie_fanout }] [expr { ($tie + 1) * $spare_tie_fanout - 1 }]] {
        $iterm connect $net
      }
      lappend insts $inst
      lappend nets $net
    }
    set inst [spare_cell $group tiehi_0 sg13g2_tiehi [expr { $cx - 5 * $step }] $cy]
    lappend insts $inst
    set inst [spare_cell $group diode_0 sg13g2_antennanp [expr { $cx - 5 * $step }] [expr { $cy + $step }]]
    lappend insts $inst

    # Hold every gate, tie and diode and the tie nets; the flops stay free for the clock tree builder
    foreach inst $insts {
      if { [[$inst getMaster] getName] ne $spare_flop_master } { $inst setDoNotTouch 1 }
    }
    foreach net $nets { $net setDoNotTouch 1 }
    incr made [llength $insts]
    utl::info FLW 863 "Spare group $group at ([format %.1f [expr { $cx / double($spare_dbu) }]], [format %.1f [expr { $cy / double($spare_dbu) }]]) for $origin: [llength $insts] cells."
  }

  # Supply pins of the new cells
  global_connect
  utl::info FLW 864 "Spare cells: $made in $group_index groups."
}
spare_cells_place
