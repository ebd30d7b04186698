source flow/settings.tcl
source flow/settings_backend.tcl

set corner ss
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}
set views $build_dir/views
if {[info exists ::env(HANDOFF_DIR)]} {
  set views $::env(HANDOFF_DIR)
}
set modes {func shift}
set view_name $design
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}
set suffix {}
if {[info exists ::env(VIEW_SUFFIX)]} {
  set suffix $::env(VIEW_SUFFIX)
}

# HAND-OFF SET
# Only the kit's Liberty files of the corner and the hand-off netlist, SPEF
# and SDC are read. The netlist holds fillers and taps, which have no timing
# view and stay black boxes.
foreach lib $corner_lib_files($corner) {
  read_liberty $lib
}
read_verilog $views/$view_name.v
link_design $design
read_spef -name wires_$corner $views/${view_name}_$corner.spef
foreach mode $modes {
  read_sdc -mode $mode $views/${view_name}${suffix}_$mode.sdc
}
# Scenes are defined once every mode has its SDC, since a scene defined
# between the two reads was left without paths.
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty $corner_lib_files($corner) -spef wires_$corner
}

# In the shift mode scan_en is held at 1, and the timer then passes no
# rising edge through a clock gate whose SE is constant, which leaves every
# register behind a gate untimed. The value is moved from the port to the SE
# pins of the scan flops, so that the gates stay open and clocked.
set_mode shift
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [all_registers -cells] -filter "name == SE"]

# WORST SLACK
# The end report gives the worst path of each path group, and the least of
# them is the mode's figure.
proc worst_slack {scene side} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $side \
    -format end -group_path_count 1 -digits 2]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set failed 0
foreach mode $modes {
  set scene ${mode}_$corner
  foreach {check side} {setup max hold min} {
    set slack [worst_slack $scene $side]
    if {$slack eq ""} {
      puts "Error: no $check path in the $mode mode at $corner"
      set failed 1
      continue
    }
    puts [format "FIGURE %s_slack_%s_%s_ps %.2f" $check $mode $corner $slack]
    if {$slack < 0} {
      set failed 1
    }
  }
}

# PATHS
file mkdir $build_dir/handoff
foreach mode $modes {
  set scene ${mode}_$corner
  report_checks -scenes $scene -path_delay max -digits 2 > $build_dir/handoff/${scene}${suffix}_setup.rpt
  report_checks -scenes $scene -path_delay min -digits 2 > $build_dir/handoff/${scene}${suffix}_hold.rpt
}
exit $failed
