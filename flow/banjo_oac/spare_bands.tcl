# Spare groups along the ECO room above the PHY

# Place one group every 100 um along the room's middle, where the code ceiling's cells landed and
# a later change taps their nets
source [file dirname [info script]]/plan.tcl
set spare_bands [list [list phy_room [expr { $plan(phy_x) - 100.0 }] $plan(keepout_uy) \
  [expr { $plan(phy_x) + $plan(phy_width) + 100.0 }] [expr { $plan(keepout_uy) + 130.0 }] 6]]
