source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_backend.tcl

# A session writes the views of one corner, or the SDC of one mode. Timing
# views need a session each, because with several corners loaded every view
# gets the slow clock-to-output.
set corner ss
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set views $build_dir/views
file mkdir $views $build_dir/reports

foreach lib $corner_lib_files($corner) {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

# SDC OF A MODE
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  if {$mode eq "func"} {
    set ::env(HOLD_TEST_PINS) 1
  }
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/${design}_$mode.sdc
  exit
}

# PARASITICS
extract_for_timing $views/${design}_$corner.spef

# TIMING MODEL
# The model is timed from a copy of the functional SDC without its
# set_driving_cell lines, since the clock port's driver would otherwise be
# counted into every arc of the view.
set ::env(HOLD_TEST_PINS) 1
set channel [open constraints/func.sdc]
set lines [split [read $channel] \n]
close $channel
set model_sdc $build_dir/reports/views_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $channel
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# LAYOUT AND NETLIST
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
}
