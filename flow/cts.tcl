source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_backend.tcl
source [file dirname [info script]]/schedule.tcl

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

# CLOCK GATES
# The gates come from the RTL as the smallest RVT cell, which is slow enough
# to set the insertion delay of every gated branch. They are upsized here,
# before the tree is built, so that the tree balances the faster branches.
set tree_gates [get_cells * -filter "ref_name =~ ICG*"]
foreach cell $tree_gates {
  unset_dont_touch $cell
  replace_cell $cell $tree_gate_cell
  set_dont_touch $cell
}
puts "cts: [llength $tree_gates] clock gates upsized to $tree_gate_cell"

# TREES
set tree_options {}
source_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter \
  -balance_levels {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAPS AND BRANCHES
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

# Tree buffers of a clock with their arrival and the places of their pins.
# The root buffer is left out, since a gate on its net slows the whole tree.
proc clock_taps {clock} {
  global block
  set taps {}
  foreach output [lrange [tree_buffer_outputs $clock] 1 end] {
    set net [$block findNet [get_full_name [get_nets -of_objects $output]]]
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [inst_location [$iterm getInst]]
    }
    lappend taps [list [clock_arrival $output] $points [$net getName]]
  }
  return $taps
}

# The tree net that reaches a group latest without passing the time that it
# needs. The net must pass near the group and carry no other group.
proc choose_tap {taps needed location} {
  global dbu tap_reach tap_taken
  lassign $location x y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap arrival points net
    if {[info exists tap_taken($net)]} {
      continue
    }
    set distance 1e9
    foreach point $points {
      set distance [expr {min($distance, (abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($dbu))}]
    }
    set slack [expr {$needed - $arrival - 0.1 * $distance}]
    if {$distance > $tap_reach || $slack < 0} {
      continue
    }
    set cost [expr {$slack + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# A branch buffer for a group that no tree net near it can serve early
# enough. It is fed from the clock port and stands beside the root buffer.
# Its input is small, because every load on the port delays the whole tree.
# The net takes the group's name and the buffer another, since a SPEF reader
# can confuse the two where they share one.
proc make_branch {clock name} {
  global block branch_cells
  set root [lindex [tree_buffer_outputs $clock] 0]
  set root_inst [$block findInst [get_full_name [get_cells -of_objects $root]]]
  set port [get_ports [get_property [get_clocks $clock] sources]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $branch_cells 0]] ${name}_branch]
  lassign [$root_inst getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$block findNet [get_full_name [get_nets -of_objects $port]]]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $name
}

# SCHEDULED OFFSETS
# The gates are upsized first, since the wrapper's smallest gate gives the
# register-file pin a slow edge. The gates of a ring pair, or of one macro,
# form a group, which hangs on a tree net near it or on a branch buffer of
# its own. A delay buffer at each gate then trims what is left, in rounds,
# because the means move a little as the gates load the tree.
array unset group_gates
foreach entry $macro_gates {
  lassign $entry pin_name offset clock iterm
  set gate_cell [get_cells [[$iterm getInst] getName]]
  unset_dont_touch $gate_cell
  replace_cell $gate_cell [lindex $macro_gate_cells 0]
  if {[regexp {^u_ring_([0-9]+)\..*/(\w+)$} $pin_name -> channel pin]} {
    set group ${clock}_ring_pair[expr {$channel / 2}]_$pin
  } else {
    set group ${clock}_[lindex [split $pin_name .] 0]
  }
  lappend group_gates($group) $entry
}

foreach clock [lsort -unique [lmap gate $macro_gates {lindex $gate 2}]] {
  lassign [arrival_spread [register_clock_pins $clock]] mean($clock) low high
  set taps($clock) [clock_taps $clock]
}

foreach group [lsort [array names group_gates]] {
  set xs {}
  set ys {}
  foreach entry $group_gates($group) {
    lassign [inst_location [[lindex $entry 3] getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set group_centre($group) $centre
  lassign [lindex $group_gates($group) 0] pin_name offset clock iterm
  set needed [expr {$mean($clock) + $offset - $gate_delay_guess}]
  set tap [choose_tap $taps($clock) $needed $centre]
  if {$tap eq ""} {
    set tap [make_branch $clock $group]
  }
  set tap_taken($tap) 1
  foreach entry $group_gates($group) {
    [lindex $entry 3] connect [$block findNet $tap]
  }
  puts [format "cts: %-32s on %-26s needs %6.1f ps" $group $tap $needed]
}
foreach entry $macro_gates {
  set_dont_touch [get_cells [[[lindex $entry 3] getInst] getName]]
}
estimate_parasitics -placement

# Each branch takes the size at which the gates of its group land nearest
# their targets, among those that keep the edge at the gates sharp.
proc size_branch {group} {
  global group_gates group_centre mean branch_cells clock_slew_target branch_slew_limit dbu repeater_cell
  set branch [get_cells -quiet ${group}_branch]
  if {$branch eq ""} {
    return
  }
  set choice ""
  set choice_error 1e9
  foreach cell $branch_cells {
    replace_cell $branch $cell
    set worst 0.0
    set slew 0.0
    foreach entry $group_gates($group) {
      lassign $entry pin_name offset clock iterm
      set error [expr {[clock_arrival [get_pins $pin_name]] - $mean($clock) - $offset}]
      set worst [expr {max($worst, abs($error))}]
      set gate_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $gate_pin slew_max_rise])}]
    }
    if {$slew > $clock_slew_target && $cell ne [lindex $branch_cells end]} {
      continue
    }
    if {$worst < $choice_error} {
      set choice $cell
      set choice_error $worst
    }
  }
  replace_cell $branch $choice
  set_dont_touch $branch
  puts [format "cts: %-32s branch %s, worst gate %.1f ps off" $group $choice $choice_error]

  # A branch whose strongest cell still leaves the gates near the clock slew
  # limit, as one from the west root to the east ring pair, gets a repeater
  # at its group.
  set slew 0.0
  foreach entry $group_gates($group) {
    set iterm [lindex $entry 3]
    set gate_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $gate_pin slew_max_rise])}]
  }
  if {$slew > $branch_slew_limit} {
    lassign $group_centre($group) x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    unset_dont_touch $branch
    set repeater [insert_buffer -buffer_cell $repeater_cell -net [get_nets $group] \
      -location $location -buffer_name ${group}_repeater -net_name ${group}_repeater]
    set_dont_touch $branch
    set_dont_touch $repeater
    estimate_parasitics -placement
    puts [format "cts: %-32s repeater at the group, edge %.1f ps before" $group $slew]
  }
}

foreach group [lsort [array names group_gates]] {
  size_branch $group
}

for {set round 1} {$round <= $schedule_rounds} {incr round} {
  set worst [trim_schedule $schedule $schedule_tolerance placement]
  puts [format "cts: round %d, worst schedule error %.1f ps" $round $worst]
  if {$worst <= 0.3 * $schedule_tolerance} {
    break
  }
}

# LOADED TAPS
# A group on a tap of the tree slows that tap, and every register below it,
# with the load of its gates. Where that spreads a domain's registers
# beyond the target, the group whose tap lies nearest above the latest
# register moves to a branch of its own from the root. So does a group that
# the trimming leaves late, since delay buffers only move a gate later.
proc tap_iterm {entry} {
  set iterm [lindex $entry 3]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *_delay* [[$driver getInst] getName]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc clock_path_nets {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set nets {}
  while {1} {
    set net [$iterm getNet]
    lappend nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $nets
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [[$driver getInst] findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [[$driver getInst] findITerm CLK]
    } else {
      return $nets
    }
  }
}

proc move_to_branch {group} {
  global group_gates block
  set clock [lindex [lindex $group_gates($group) 0] 2]
  set iterms [lmap entry $group_gates($group) {tap_iterm $entry}]
  set tap [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    unset_dont_touch [get_cells [[$iterm getInst] getName]]
    $iterm disconnect
  }
  set net [$block findNet [make_branch $clock $group]]
  foreach iterm $iterms {
    $iterm connect $net
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
  estimate_parasitics -placement
  size_branch $group
  return [$tap getName]
}

for {set step 0} {$step < [array size group_gates]} {incr step} {
  set moves {}
  foreach clock [array names mean] {
    set pins [register_clock_pins $clock]
    lassign [arrival_spread $pins] mean($clock) low high
    if {$high - $low <= $tap_skew_target} {
      continue
    }
    set latest ""
    foreach pin $pins {
      if {[clock_arrival $pin] >= $high} {
        set latest $pin
        break
      }
    }
    foreach net [clock_path_nets $latest] {
      foreach group [lsort [array names group_gates]] {
        if {[get_cells -quiet ${group}_branch] eq ""
            && [[[tap_iterm [lindex $group_gates($group) 0]] getNet] getName] eq $net} {
          lappend moves $group
        }
      }
      if {[llength $moves] > 0} {
        break
      }
    }
  }
  foreach group [lsort [array names group_gates]] {
    if {[get_cells -quiet ${group}_branch] ne ""} {
      continue
    }
    foreach entry $group_gates($group) {
      lassign $entry pin_name offset clock iterm
      if {[clock_arrival [get_pins $pin_name]] - $mean($clock) - $offset > $schedule_tolerance} {
        lappend moves $group
      }
    }
  }
  if {[llength $moves] == 0} {
    break
  }
  foreach group [lsort -unique $moves] {
    puts [format "cts: %-32s moved off %s" $group [move_to_branch $group]]
  }
  for {set round 1} {$round <= $schedule_rounds} {incr round} {
    set worst [trim_schedule $schedule $schedule_tolerance placement]
    puts [format "cts: round %d after the moves, worst schedule error %.1f ps" $round $worst]
    if {$worst <= 0.3 * $schedule_tolerance} {
      break
    }
  }
}

set report [open $build_dir/reports/5_cts_schedule.txt w]
foreach clock [array names mean] {
  lassign [arrival_spread [register_clock_pins $clock]] mean($clock) low high
}
foreach entry $macro_gates {
  lassign $entry pin_name offset clock iterm
  set achieved [expr {[clock_arrival [get_pins $pin_name]] - $mean($clock)}]
  puts [format "cts: %-24s %-8s offset %6.1f ps, achieved %6.1f ps" $pin_name $clock $offset $achieved]
  puts $report [format "%s %s %.1f %.1f" $pin_name $clock $offset $achieved]
}
close $report
puts "cts: [llength [get_cells -quiet *_delay*]] delay buffers in front of register-file gates"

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
# Hold repair names its buffers hold<n>, which the budget check counts.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
puts "cts: [llength [get_cells -quiet hold*]] hold buffers"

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
