# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set layout_def $pnr_dir/2_place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set layout_def $::env(PICTURE_DEF)
}
set picture [file rootname $layout_def].png
if {[info exists ::env(PICTURE_FILE)]} {
  set picture $::env(PICTURE_FILE)
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_def

# Draw the cells and SRAMs without the supply rails that cover them
# A brief picture also leaves out signal wires and fill, so that the units
# and the clock trees stay visible at a small size.
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_BRIEF)] && $::env(PICTURE_BRIEF)} {
  lappend options \
    -display_option {Nets/Signal false} \
    -display_option {{Instances/Physical/Fill cell} false}
}
# Draw at a fixed scale when asked, so that pictures of two outlines compare
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set die [ord::get_db_block]
  set area [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin 20.0
  lappend options -resolution $::env(PICTURE_RESOLUTION) -area [list [expr {-$margin}] [expr {-$margin}] \
    [expr {[$area xMax] / double($dbu) + $margin}] [expr {[$area yMax] / double($dbu) + $margin}]]
  save_image {*}$options $picture
} else {
  save_image -width $width {*}$options $picture
}
puts "Wrote $picture"
