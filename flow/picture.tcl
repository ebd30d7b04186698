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
save_image -resolution 0.15 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/$stage.png
