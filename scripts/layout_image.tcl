# Picture of a placed level

# Design from IMAGE_LEFS (technology LEF first) and IMAGE_DEF
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros and the upper grid
# The lower metals would hide the cells, so they stay off, except in a close-up of IMAGE_AREA (um).
set options {}
if { [info exists ::env(IMAGE_AREA)] } {
  lappend options -area $::env(IMAGE_AREA)
} else {
  foreach layer { Metal1 Metal2 Metal3 Metal4 } {
    lappend options -display_option [list Layers/$layer false]
  }
}
lappend options -display_option {Misc/Instances/Pins false}

# Grid picture: macros and supply straps only
if { [info exists ::env(IMAGE_GRID_ONLY)] } {
  lappend options -display_option {Instances/StdCells/Combinational false}
  lappend options -display_option {Instances/StdCells/Sequential false}
}
save_image -width 1600 {*}$options $::env(IMAGE_PNG)
puts "layout_image: wrote $::env(IMAGE_PNG)"
