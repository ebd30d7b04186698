source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_backend.tcl
source [file dirname [info script]]/clock_sinks.tcl

set sdc_file constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
file mkdir $build_dir/reports

read_corner_libraries
read_db $build_dir/4_place.odb
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER-FILE GATES
# Each register-file clock pin is fed by its own clock gate in the wrapper.
# The gates come off their clock nets here, so that the tree builder neither
# balances them with the registers nor puts them on a tree of their own.
set macro_gates {}
foreach entry [scheduled_pins $schedule] {
  lassign $entry pin offset
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set gate [get_cells -of_objects $driver]
  if {![get_property [get_property $gate liberty_cell] is_clock_gate]} {
    error "cts: [get_full_name $pin] is not driven by a clock gate"
  }
  if {abs($offset) > $schedule_offset_limit} {
    error "cts: offset $offset ps of [get_full_name $pin] is over the limit"
  }
  set gate_clock [get_pins -of_objects $gate -filter "is_clock == 1 && direction == input"]
  set clock [get_name [get_property $gate_clock clocks]]
  set iterm [[$block findInst [get_full_name $gate]] findITerm [get_property $gate_clock lib_pin_name]]
  lappend macro_gates [list [get_full_name $pin] $offset $clock $iterm]
  $iterm disconnect
}
puts "cts: [llength $macro_gates] register-file clock gates taken off the trees"

# TREES
set tree_options {}
source_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter \
  -balance_levels {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffers of the ungated tree of a clock, root first. Only these may feed a
# register-file gate, since a tap behind another gate would stop its clock.
proc tree_buffer_outputs {clock} {
  set outputs {}
  set nets [get_nets -of_objects [get_ports [get_property [get_clocks $clock] sources]]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {![get_property [get_property $cell liberty_cell] is_buffer]} {
          continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend outputs $output
        lappend next [get_nets -of_objects $output]
      }
    }
    set nets $next
  }
  return $outputs
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCHEDULED OFFSETS
# A gate hangs on the tree buffer that reaches it latest without passing
# its target, and delay buffers in front of its clock pin make up the rest.
# The gate's own delay is taken from its first placing.
foreach clock [lsort -unique [lmap gate $macro_gates {lindex $gate 2}]] {
  lassign [arrival_spread [register_clock_pins $clock]] mean($clock) low high
  set taps($clock) {}
  foreach output [tree_buffer_outputs $clock] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $output]]]
    lappend taps($clock) [list [clock_arrival $output] [inst_location $inst] [get_nets -of_objects $output]]
  }
  puts [format "cts: %s registers at %.1f ps mean, %.1f to %.1f, %d tree buffers" \
    $clock $mean($clock) $low $high [llength $taps($clock)]]
}

set gate_delay_guess 30.0
set report [open $build_dir/reports/5_cts_schedule.txt w]
foreach entry $macro_gates {
  lassign $entry pin_name offset clock iterm
  set target [expr {$mean($clock) + $offset}]
  set gate [$iterm getInst]
  lassign [inst_location $gate] gate_x gate_y

  set best ""
  set best_cost 1e9
  foreach tap $taps($clock) {
    lassign $tap arrival location net
    set distance [expr {(abs([lindex $location 0] - $gate_x) + abs([lindex $location 1] - $gate_y)) / double($dbu)}]
    set slack [expr {$target - $gate_delay_guess - $arrival - 0.05 * $distance}]
    if {$slack < -3.0} {
      continue
    }
    set cost [expr {$slack + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} {
    error "cts: no tree buffer of $clock early enough for $pin_name"
  }
  $iterm connect [$block findNet [get_full_name $best]]
  estimate_parasitics -placement

  # Delay buffers, each the one that lands nearest the target.
  set pin [get_pins $pin_name]
  set gate_pin [get_pins [$gate getName]/[[$iterm getMTerm] getName]]
  set error [expr {$target - [clock_arrival $pin]}]
  set count 0
  while {$error > 0.4 * $schedule_tolerance && $count < 6} {
    set buffer [insert_buffer -buffer_cell [lindex $delay_buffers 0] -load_pins $gate_pin \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
      -buffer_name [$gate getName]_delay -net_name [$gate getName]_delay]
    estimate_parasitics -placement
    set choice ""
    set choice_error 1e9
    foreach cell $delay_buffers {
      replace_cell $buffer $cell
      set trial [expr {$target - [clock_arrival $pin]}]
      if {abs($trial) < abs($choice_error)} {
        set choice $cell
        set choice_error $trial
      }
    }
    if {abs($choice_error) >= abs($error)} {
      if {$buffer ne ""} {
        remove_buffers [list $buffer]
      }
      estimate_parasitics -placement
      break
    }
    replace_cell $buffer $choice
    incr count
    set error $choice_error
  }
  set achieved [expr {[clock_arrival $pin] - $mean($clock)}]
  puts [format "cts: %-24s %-8s offset %6.1f ps, achieved %6.1f ps, %d delay buffers" \
    $pin_name $clock $offset $achieved $count]
  puts $report [format "%s %s %.1f %.1f" $pin_name $clock $offset $achieved]
}
close $report

# CLOCKS BEFORE REPAIR
report_clock_latency -corner ss
report_clock_skew -corner ss
report_clock_skew -corner ff

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set hold_before [dict create]
foreach inst [$block getInsts] {
  dict set hold_before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $hold_before [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set hold_file [open $build_dir/reports/5_cts_hold_buffers.txt w]
puts $hold_file [join $hold_buffers \n]
close $hold_file
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells from repair,\
  [llength $hold_buffers] of them for hold"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set timing $build_dir/reports/5_cts_timing.rpt
report_clock_latency -corner ss > $timing
report_clock_latency -corner ff >> $timing
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $timing
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout >> $timing
report_design_area >> $timing

puts "cts: timing at SS and FF with placement parasitics"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_tns -min
report_design_area

# CHECKPOINT
write_db $build_dir/5_cts.odb
