source flow/settings.tcl
source flow/settings_backend.tcl

# One corner a session, as sign-off times them. Every endpoint's worst path,
# late and early, goes into a table that scripts/grade_report.py classifies.
set corner ss
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}
set mode func
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
set database $build_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set table $::env(TIMING_TABLE)

foreach lib $corner_lib_files($corner) {
  read_liberty $lib
}
read_db $database
set ::env(HOLD_TEST_PINS) 1

# A placed database has no trees yet. It is timed as the placement stage
# times it, with ideal clocks and the wire estimate of the placement.
if {[info exists ::env(TIMING_PLACED)]} {
  read_sdc constraints/$mode.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
  } else {
    file mkdir $build_dir/reports
    extract_for_timing $build_dir/reports/grade_timing_$corner.spef
  }
}
puts "grade timing: $database, $mode at $corner, clk_core [get_property [get_clocks clk_core] period] ps"

proc write_path {channel delay end} {
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  set cells {}
  set last {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set instance [get_property $pin instance]
    set name [get_full_name $instance]
    if {$name eq $last} {
      continue
    }
    set last $name
    lappend cells "$name=[get_property [get_property $instance liberty_cell] name]"
  }
  set clock [get_property $end endpoint_clock]
  set group [expr {$clock eq "" ? "none" : [get_name $clock]}]
  if {[$end is_path_delay]} {
    set group "path delay"
  }
  puts $channel [join [list $delay [get_property $end slack] $group $start_pin $end_pin [join $cells " "]] "\t"]
}

# ENDPOINT TABLE
# Late or early, slack, group (the end's clock, or path delay), start pin,
# end pin, then the cells of the data path in order as instance=master.
set channel [open $table w]
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set count 0
  foreach end $ends {
    write_path $channel $delay $end
    incr count
  }
  puts "grade timing: $count $delay paths"
}

# The worst late path out of each register file, which the endpoint table
# shows only where it is also its endpoint's worst.
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
  foreach end [find_timing_paths -path_delay max -from $macro -group_path_count 1 -endpoint_path_count 1] {
    write_path $channel from $end
  }
}
close $channel
