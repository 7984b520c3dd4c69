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
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
puts "Wrote $picture"
