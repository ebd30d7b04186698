source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_backend.tcl

set sdc_file constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
file mkdir $build_dir/reports

read_corner_libraries
read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set start [clock seconds]

# PARASITICS
# Sign-off's SPEF of each corner where both are given, as in the ECO. A swap
# keeps every wire, so one reading serves the whole stage. Unlike the ECO
# there is no fallback to global routes: a swap is judged on the routed
# wires or not at all.
set spef_given 1
foreach corner $corners {
  if {![info exists ::env(ECO_SPEF_[string toupper $corner])]} {
    set spef_given 0
  }
}
if {$spef_given} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
} else {
  extract_for_timing $build_dir/reports/6_power.spef
}

# ACTIVITY
# VT_ACTIVITY may name a workload's table in sign-off's form: one line a
# pin or port, its flat name escaped, with toggles per second and duty. Only
# drivers are set, since a load takes the activity of its net.
set activity_file ""
if {[info exists ::env(VT_ACTIVITY)]} {
  set activity_file $::env(VT_ACTIVITY)
}
if {$activity_file ne ""} {
  set per_time_unit [sta::time_ui_sta 1.0]
  set annotated 0
  set channel [open $activity_file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      continue
    }
    set name [string map {\\ {}} $name]
    set density [expr {$density * $per_time_unit}]
    set dot [string last . $name]
    if {$dot < 0} {
      set port [get_ports -quiet $name]
      if {$port ne "" && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
        incr annotated
      }
      continue
    }
    set pin [sta::find_pin "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin direction] eq "output"} {
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated
    }
  }
  close $channel
  puts "vt: activity of $annotated drivers from $activity_file"
} else {
  puts "vt: power with the timer's default activity"
}

# FIGURES
# Cells as the budget counts
proc is_counted {master} {
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"
    && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

proc flavor_shares {} {
  set cells 0
  set count(SL) 0
  set count(L) 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_counted $master]} {
      continue
    }
    incr cells
    if {[regexp {_(SL|L)$} [$master getName] -> flavor]} {
      incr count($flavor)
    }
  }
  return [list [expr {100.0 * $count(SL) / $cells}] [expr {100.0 * $count(L) / $cells}]]
}

# The test pins are free here, as in the ECO, so scan_en is timed on
# clk_core into the registers of all three clocks, and its paths into
# clk_adc and hclk read down to -900 ps. Sign-off holds scan_en at 0 in the
# functional mode and times shift at 10 ns, so paths from scan_en are left
# out of every judgement here.
proc from_scan_enable {path} {
  return [expr {[get_full_name [get_property $path startpoint]] eq "scan_en"}]
}

proc path_group {path} {
  if {[$path is_path_delay]} {
    return "path delay"
  }
  set clock [get_property $path endpoint_clock]
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

# Worst setup by path group
proc worst_setup {} {
  set groups [dict create]
  for {set count 2000} {1} {set count [expr {4 * $count}]} {
    set paths [find_timing_paths -path_delay max -corner ss -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack]
    set seen [dict create]
    foreach path $paths {
      set group [path_group $path]
      dict incr seen $group
      if {![dict exists $groups $group] && ![from_scan_enable $path]} {
        dict set groups $group [get_property $path slack]
      }
    }
    set open 0
    dict for {group paths_seen} $seen {
      if {![dict exists $groups $group] && $paths_seen >= $count} {
        set open 1
      }
    }
    if {!$open} {
      return $groups
    }
  }
}

proc worst_hold {corner} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set group [path_group $path]
    dict set groups $group [get_property $path slack]
  }
  return $groups
}

proc lowest {groups} {
  set low 1e30
  dict for {group slack} $groups {
    set low [expr {min($low, $slack)}]
  }
  return $low
}

# Power at SS, mW
proc power_totals {} {
  return [lmap watts [lrange [sta::design_power [sta::find_corner ss]] 0 3] {expr {1e3 * $watts}}]
}

proc figures {} {
  lassign [flavor_shares] slvt lvt
  return [dict create slvt $slvt lvt $lvt setup [worst_setup] hold_ss [worst_hold ss] hold_ff [worst_hold ff] \
    power [power_totals]]
}

# MARGINS
set before [figures]
set setup_worst [lowest [dict get $before setup]]
set setup_margin [expr {max($setup_worst + $vt_setup_margin_over_worst, $vt_setup_margin_floor)}]
set hold_margin $vt_hold_margin
puts [format "vt: worst setup at ss %+.2f ps, paths from scan_en left out; setup margin %.2f ps, hold margin %.2f ps" \
  $setup_worst $setup_margin $hold_margin]
suppress_message STA 1010

# ENDPOINT GUARD
# Endpoints under a margin may lose nothing, and no other may fall under
# one, even off the swapped cells' paths: a flop's clock pin loads its tree,
# and every swapped input loads its driver.
proc endpoints_under {delay margin} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    if {$delay eq "max" && [from_scan_enable $path]} {
      continue
    }
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

set guard(max) [endpoints_under max $setup_margin]
set guard(min) [endpoints_under min $hold_margin]
puts "vt: [dict size $guard(max)] endpoints under the setup margin, [dict size $guard(min)] under the hold margin"

proc endpoint_losses {} {
  global guard setup_margin hold_margin
  set losses 0
  foreach {delay margin} [list max $setup_margin min $hold_margin] {
    dict for {end slack} [endpoints_under $delay $margin] {
      set floor $margin
      if {[dict exists $guard($delay) $end]} {
        set floor [dict get $guard($delay) $end]
      }
      if {$slack < $floor} {
        incr losses
      }
    }
  }
  return $losses
}

# CANDIDATES
# Clock and scan enable trees
proc tree_nets {ports gates} {
  set nets [dict create]
  set frontier [get_nets -of_objects [get_ports $ports]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set name [get_full_name $net]
      if {[dict exists $nets $name]} {
        continue
      }
      dict set nets $name 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set library_cell [get_property [get_cells -of_objects $pin] liberty_cell]
        if {$library_cell eq ""} {
          continue
        }
        if {[get_property $library_cell is_clock_gate]} {
          if {!$gates || [get_property $pin lib_pin_name] ne "CLK"} {
            continue
          }
        } elseif {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
          continue
        }
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} {
            lappend next $output_net
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

set clock_nets [tree_nets [lsort -unique [lmap clock [all_clocks] {get_name [get_property $clock sources]}]] 1]
set scan_enable_nets [tree_nets scan_en 0]

# Twin in the next flavor
proc twin {master from to} {
  global db corners
  if {![regexp "^(.*)_${from}\$" $master -> stem]} {
    return ""
  }
  set name ${stem}_$to
  if {[$db findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] < [llength $corners]} {
    return ""
  }
  return $name
}

# Pins judged per cell
proc judged_pins {inst} {
  global scan_enable_nets
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $scan_enable_nets [$net getName]]} {
      continue
    }
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return $pins
}

# Worst slacks through a cell
proc slacks_through {name} {
  global judged
  set setup 1e30
  set hold 1e30
  foreach pin_name [dict get $judged $name] {
    set pin [sta::find_pin $pin_name]
    foreach {property variable} {slack_max setup slack_min hold} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack]} {
        set $variable [expr {min([set $variable], $slack)}]
      }
    }
  }
  return [list $setup $hold]
}

# Cells kept out
set judged [dict create]
set kept_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![is_counted $master]} {
    continue
  }
  if {![regexp {_(SL|L)$} [$master getName]]} {
    continue
  }
  set reason ""
  if {[string match spare_* $name]} {
    set reason spare
  } elseif {[$inst isDoNotTouch]} {
    set reason dont_touch
  } else {
    set library_cell [get_property [sta::find_instance $name] liberty_cell]
    if {[get_property $library_cell is_clock_gate]} {
      set reason clock
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$reason ne "" || $net eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
      if {[dict exists $clock_nets [$net getName]] && !($pin ne "NULL" && [get_property $pin is_register_clock])} {
        set reason clock
      } elseif {[dict exists $scan_enable_nets [$net getName]] && [$iterm isOutputSignal]} {
        set reason scan_enable
      }
    }
  }
  if {$reason ne ""} {
    dict incr kept_out $reason
    continue
  }
  dict set judged $name [judged_pins $inst]
}
puts "vt: [dict size $judged] SLVT and LVT cells may move; kept: [lsort -stride 2 $kept_out]"

# Internal and leakage power
proc gain {name} {
  lassign [sta::instance_power [sta::find_instance $name] [sta::find_corner ss]] internal switching leakage
  return [expr {$internal + $leakage}]
}

# SWAPS
proc swap {names flavor} {
  global db block original
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![dict exists $original $name]} {
      dict set original $name [$master getName]
    }
    regexp {^(.*)_(SL|L|R)$} [$master getName] -> stem
    $inst swapMaster [$db findMaster ${stem}_$flavor]
  }
}

# Each cell of a batch is swapped and timed in turn, and goes back at once
# where a path through it falls under a margin. A batch that still cost an
# endpoint goes back whole and is tried again in halves, down to one cell.
proc try_batch {names from to} {
  global setup_margin hold_margin splits
  set kept {}
  set back {}
  foreach name $names {
    swap [list $name] $to
    lassign [slacks_through $name] setup hold
    if {$setup < $setup_margin || $hold < $hold_margin} {
      swap [list $name] $from
      lappend back $name
    } else {
      lappend kept $name
    }
  }
  if {[llength $kept] == 0 || [endpoint_losses] == 0} {
    return [list $kept $back]
  }
  swap $kept $from
  incr splits
  if {[llength $kept] == 1} {
    return [list {} [concat $back $kept]]
  }
  set half [expr {[llength $kept] / 2}]
  lassign [try_batch [lrange $kept 0 [expr {$half - 1}]] $from $to] first_kept first_back
  lassign [try_batch [lrange $kept $half end] $from $to] second_kept second_back
  return [list [concat $first_kept $second_kept] [concat $back $first_back $second_back]]
}

proc figure_change {label before after} {
  return [format "%s %+.2f to %+.2f ps" $label [lowest $before] [lowest $after]]
}

proc report_batch {title kept back short before after} {
  lassign [dict get $before power] - - - power_before
  lassign [dict get $after power] - - - power_after
  puts [format "vt: %s: %d swapped, %d back, %d already short; SLVT %.2f%% to %.2f%%; %s; hold %s, %s; power at ss %.3f to %.3f mW" \
    $title $kept $back $short [dict get $before slvt] [dict get $after slvt] \
    [figure_change "setup at ss" [dict get $before setup] [dict get $after setup]] \
    [figure_change ss [dict get $before hold_ss] [dict get $after hold_ss]] \
    [figure_change ff [dict get $before hold_ff] [dict get $after hold_ff]] $power_before $power_after]
}

# Steps by gain, ties by name. A cell sent back is not tried again, since
# later swaps only take slack from its paths.
set original [dict create]
set latest $before
set batch 0
set splits 0
foreach {from to} $vt_steps {
  set order {}
  dict for {name pins} $judged {
    set master [[$block findInst $name] getMaster]
    if {[twin [$master getName] $from $to] ne ""} {
      lappend order [list $name [gain $name]]
    }
  }
  set pending [lmap entry [lsort -real -decreasing -index 1 [lsort -index 0 $order]] {lindex $entry 0}]
  puts "vt: $from to $to, [llength $pending] cells"
  set swapped($from,$to) 0
  set next 0
  while {$next < [llength $pending]} {
    set names {}
    set short 0
    while {[llength $names] < $vt_batch_cells && $next < [llength $pending]} {
      set name [lindex $pending $next]
      incr next
      lassign [slacks_through $name] setup hold
      if {$setup < $setup_margin || $hold < $hold_margin} {
        incr short
      } else {
        lappend names $name
      }
    }
    if {[llength $names] == 0} {
      continue
    }
    incr batch
    lassign [try_batch $names $from $to] kept back
    incr swapped($from,$to) [llength $kept]
    set now [figures]
    report_batch "batch $batch, $from to $to" [llength $kept] [llength $back] $short $latest $now
    set latest $now
  }
  puts "vt: $from to $to: $swapped($from,$to) of [llength $pending] cells swapped"
}

# CHECKS
set losses [endpoint_losses]
if {$losses > 0} {
  error "vt: $losses endpoints lost slack under a margin"
}

# REPORTS
set changed 0
set moves [dict create]
set channel [open $build_dir/reports/6_power_swaps.txt w]
foreach name [lsort [dict keys $original]] {
  set first [dict get $original $name]
  set last [[[$block findInst $name] getMaster] getName]
  if {$first eq $last} {
    continue
  }
  incr changed
  regexp {_(SL|L)$} $first -> from
  regexp {_(L|R)$} $last -> to
  dict incr moves "$from to $to"
  puts $channel "$name $first $last"
}
close $channel

set after [figures]
puts "vt: $changed cells swapped: [join [lmap move [lsort [dict keys $moves]] {format "%d %s" [dict get $moves $move] $move}] ", "]"
puts [format "vt: SLVT %.2f%% to %.2f%% of cells, LVT %.2f%% to %.2f%%" [dict get $before slvt] [dict get $after slvt] \
  [dict get $before lvt] [dict get $after lvt]]
foreach {key label} {setup "setup at ss" hold_ss "hold at ss" hold_ff "hold at ff"} {
  dict for {group slack} [dict get $before $key] {
    puts [format "vt: %s, %s: %+.2f to %+.2f ps" $label $group $slack [dict get $after $key $group]]
  }
}
foreach label {internal switching leakage total} first [dict get $before power] last [dict get $after power] {
  puts [format "vt: power at ss, %s: %.3f to %.3f mW (%+.2f%%)" $label $first $last [expr {100.0 * ($last - $first) / $first}]]
}

puts "vt: $batch batches in [expr {[clock seconds] - $start}] s, $splits sent back whole for an endpoint loss"
puts "vt: timing after the swaps"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_tns -min
report_power -corner ss

# CHECKPOINT
write_db $build_dir/6_power.odb
