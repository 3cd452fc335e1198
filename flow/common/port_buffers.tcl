# Buffers at ports that reach logic

# The stock port buffering is off at this level, because most ports run straight to a partition's
# pins across the channel. Every other port gets a buffer of its own at its pin here, and a port
# whose net reaches only buffers already has one.
set port_block [ord::get_db_block]
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_count 0
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  if { [$bterm getName] in { clk hclk } } { continue }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$master isBlock] && ![string match sg13g2_buf_* [$master getName]] } { set logic 1 }
  }
  if { !$logic } { continue }

  # Insert the buffer between the port and the rest of its net
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $port_block $port_master "port_buffer_$name"]
  set inner [odb::dbNet_create $port_block "port_buffer_${name}_net"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  incr port_count
}
global_connect
utl::info FLW 835 "Port buffers: $port_count ports."
