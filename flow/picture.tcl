source [file dirname [info script]]/settings.tcl

set stage 4_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/$stage.def

# VIEW
# The README's picture is taken at 0.275 um a pixel, 600 pixels wide.
set resolution 0.15
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/$stage.png
