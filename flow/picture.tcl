source [file join [file dirname [info script]] settings.tcl]

set stage $::env(PICTURE_STAGE)

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $layout_dir/$stage.def

# LAYOUT
# The top straps would hide the cells, so they are left out of the picture.
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set image $layout_dir/$stage.png
if {[info exists ::env(PICTURE_FILE)]} {
  set image $::env(PICTURE_FILE)
}
save_image -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -width $width $image
