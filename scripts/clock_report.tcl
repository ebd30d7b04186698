source flow/settings.tcl
source flow/settings_backend.tcl
source flow/schedule.tcl

# One mode and corner a session, as sign-off times them. The insertion, skew,
# tree and schedule figures are the functional mode's; the clock slews are
# read in both modes.
set corner ss
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set mode func
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
}
set sdc_file constraints/$mode.sdc
set database $build_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
foreach name {clock_insertion_limit clock_skew_limit schedule_tolerance} {
  set variable [string toupper $name]
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

foreach lib $corner_lib_files($corner) {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
set ::env(HOLD_TEST_PINS) 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set misses 0
set parasitics "placement estimate"
if {$routed} {
  set parasitics extracted
  file mkdir $build_dir/reports
  if {[catch {extract_for_timing $build_dir/reports/clock_report_${mode}_$corner.spef} message]} {
    # A layout that extraction refuses fails the check, and the figures
    # that follow come from the global routes.
    puts "clock_report: MISS, no extraction ($message)"
    incr misses
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  }
} else {
  estimate_parasitics -placement
}
puts "clock_report: [file tail $database] in $mode at $corner, $parasitics"

proc figure {name value {limit ""} {sense max}} {
  global misses
  set line [format "FIGURE %s %.1f" $name $value]
  if {$limit ne ""} {
    set missed [expr {$sense eq "max" ? $value > $limit : $value < $limit}]
    append line [format "   (%s %s)" [expr {$missed ? "MISS, limit" : "limit"}] $limit]
    if {$missed} {
      incr misses
    }
  }
  puts $line
}

if {$mode eq "func"} {
  # INSERTION AND SKEW
  # Latencies are late arrivals of the rising edge with the derates of the SDC.
  # The scheduled register-file pins are no registers here.
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [arrival_spread [register_clock_pins $clock]] mean($clock) low high
    set insertion_limit [expr {$clock in {clk_core clk_adc} ? $clock_insertion_limit : ""}]
    figure clock_insertion_${clock}_${corner}_ps $high $insertion_limit
    figure clock_mean_${clock}_${corner}_ps $mean($clock)
    figure clock_skew_${clock}_${corner}_ps [expr {$high - $low}] $clock_skew_limit
  }

  # TREE STRUCTURE
  # From each clock port through the tree's buffers and the clock gates to the
  # register and register-file clock pins. A level is one buffer or gate on the
  # way to a register, and the ports' own input buffers count as levels too.
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set buffers 0
    set gates 0
    set sinks 0
    set macro_sinks 0
    set low_level 1000
    set high_level 0
    set frontier [list [list [get_nets -of_objects [get_ports $clock]] 0]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach entry $frontier {
        lassign $entry net level
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          set library_cell [get_property $cell liberty_cell]
          if {[[$block findInst [get_full_name $cell]] isBlock]} {
            incr macro_sinks
          } elseif {[get_property $pin is_register_clock]} {
            incr sinks
            set low_level [expr {min($low_level, $level)}]
            set high_level [expr {max($high_level, $level)}]
          } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]
                    || [get_property $library_cell is_clock_gate]} {
            if {[get_property $library_cell is_clock_gate]} {
              if {[get_property $pin lib_pin_name] ne "CLK"} {
                continue
              }
              incr gates
            } else {
              incr buffers
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
              lappend next [list [get_nets -of_objects $output] [expr {$level + 1}]]
            }
          }
        }
      }
      set frontier $next
    }
    figure clock_sinks_$clock $sinks
    figure clock_register_file_pins_$clock $macro_sinks
    figure clock_buffers_$clock $buffers
    figure clock_gates_$clock $gates
    figure clock_levels_min_$clock $low_level
    figure clock_levels_max_$clock $high_level
  }

  set adc_registers {}
  foreach pin [get_fanout -from [get_ports {adc_data[*] adc_sync}] -endpoints_only -flat] {
    lappend adc_registers [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
  }
  lassign [arrival_spread $adc_registers] adc_mean adc_low adc_high
  figure adc_capture_latency_${corner}_ps $adc_mean
  figure adc_capture_spread_${corner}_ps [expr {$adc_high - $adc_low}]

  # ADC INPUT REPAIR
  # The capture registers sit later than the 200 ps minimum input delay, so
  # hold repair pads these inputs. Count the buffers that it put between the
  # ports and the registers (through the port buffers), their share of the hold
  # buffer budget, and the hold slack left.
  set adc_hold_buffers 0
  set adc_hold_area 0.0
  set frontier [get_nets -of_objects [get_ports {adc_data[*] adc_sync}]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![get_property [get_property $cell liberty_cell] is_buffer]} {
          continue
        }
        if {[string match hold* [get_name $cell]]} {
          incr adc_hold_buffers
          set master [[$block findInst [get_full_name $cell]] getMaster]
          set adc_hold_area [expr {$adc_hold_area + double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
        }
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set frontier $next
  }
  # Standard-cell area as the budget report counts it, without fillers and taps.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match FILLER* $name]
        || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set cell_area [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]
  figure adc_input_hold_buffers $adc_hold_buffers
  figure adc_input_hold_buffer_area_um2 $adc_hold_area
  figure adc_input_hold_budget_share_pct [expr {100.0 * $adc_hold_area / ($hold_buffer_budget / 100.0 * $cell_area)}]
  set adc_path [find_timing_paths -from [get_ports {adc_data[*] adc_sync}] -path_delay min]
  figure adc_input_hold_slack_${corner}_ps [get_property $adc_path slack]

  # SCHEDULE
  # Targets hold at SS, and the FF values are printed beside them.
  foreach entry [scheduled_pins $schedule] {
    lassign $entry pin offset
    set clock [get_name [get_property $pin clocks]]
    set achieved [expr {[clock_arrival $pin] - $mean($clock)}]
    set name [string map {. _ / _} [get_full_name $pin]]
    if {abs($offset) > $schedule_offset_limit} {
      puts "clock_report: MISS, the offset of [get_full_name $pin] is over $schedule_offset_limit ps"
      incr misses
    }
    if {$corner eq "ss"} {
      figure schedule_error_${name}_ps [expr {abs($achieved - $offset)}] $schedule_tolerance
    }
    figure schedule_${name}_${corner}_ps $achieved
  }
}

# CLOCK SLEWS
# Every pin of the clock network against the SDC's clock-path limit: the
# buffers, inverters, gates and muxes of the trees, and the clock pins of the
# registers and register files. A missing limit fails the check. The limit
# is read from the constraints as the timer holds them, since the SDC
# computes it from the core period.
set slew_limit ""
file mkdir $build_dir/reports
set written_sdc $build_dir/reports/clock_report_${mode}_$corner.sdc
write_sdc $written_sdc
set channel [open $written_sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
close $channel
if {$slew_limit eq ""} {
  puts "clock_report: MISS, $sdc_file sets no clock-path max transition"
  incr misses
} else {
  set worst 0.0
  set worst_pin ""
  set clock_pins 0
  set over 0
  set nets [get_nets -of_objects [get_ports [lsort -unique [lmap clock [all_clocks] {get_name [get_property $clock sources]}]]]]
  set visited {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        set inst [$block findInst [get_full_name $cell]]
        set library_cell [get_property $cell liberty_cell]
        if {[get_property $pin direction] eq "input" && [get_property $library_cell is_clock_gate]
            && [get_property $pin lib_pin_name] ne "CLK"} {
          continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr clock_pins
        if {$slew > $slew_limit} {
          incr over
          if {$over <= 20} {
            puts [format "clock_report: MISS, slew %.1f ps at %s" $slew [get_full_name $pin]]
          }
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {[get_property $pin direction] ne "input" || [$inst isBlock] || [get_property $pin is_register_clock]} {
          continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
    set nets $next
  }
  puts "clock_report: $clock_pins clock network pins, $over over $slew_limit ps, worst at $worst_pin"
  if {$clock_pins == 0} {
    puts "clock_report: MISS, no clock network pins were found"
    incr misses
  }
  figure clock_slew_${mode}_${corner}_ps $worst $slew_limit
}

puts "clock_report: $misses misses"
if {$misses > 0} {
  exit 1
}
