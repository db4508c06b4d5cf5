# lbuf layout picture

source flow/settings.tcl
set def $build/place/lbuf.def
if {[info exists ::env(PICTURE_DEF)]} {
  set def $::env(PICTURE_DEF)
}
set png [file rootname $def].png
if {[info exists ::env(PICTURE_PNG)]} {
  set png $::env(PICTURE_PNG)
}

# Read the views and the layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def

# Draw cells and macros, without the grid and the pins' labels
set options {}
foreach {control value} {
  "Nets/Power" false "Nets/Ground" false "Misc/Instances/Names" false
  "Misc/Instances/Pins" false "Shape Types/Pins" false "Tracks/Pref" false
} {
  lappend options -display_option [list $control $value]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $png
puts "picture: $png"
