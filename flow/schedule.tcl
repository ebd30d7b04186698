# Register clock pins of a clock, with clock gates and register files left out.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db_block] findInst [get_full_name $cell]] isBlock]
        || [get_property [get_property $cell liberty_cell] is_clock_gate]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Late rising arrival of a clock pin, in ps. With several corners loaded it
# is that of the slowest.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc arrival_spread {pins} {
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list [expr {$sum / max(1, [llength $pins])}] $low $high]
}

# Register-file clock pins of the schedule, each with its offset.
proc scheduled_pins {schedule} {
  set entries {}
  foreach entry $schedule {
    lassign $entry pattern offset
    foreach pin [get_pins $pattern] {
      lappend entries [list $pin $offset]
    }
  }
  return $entries
}

# Brings each scheduled pin near its target by the size of its gate and of
# the delay buffer in front of it, and adds a buffer where the pin is early
# and has none. Gates and delay buffers stay dont_touch between calls, so
# that timing repair leaves them. New nets get parasitics estimated by the
# given kind, or none where it is empty, as on extracted wires. Returns the
# worst error in ps.
proc trim_schedule {schedule tolerance parasitics} {
  global delay_buffers delay_stages macro_gate_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set entries [scheduled_pins $schedule]
  foreach entry $entries {
    set clock [get_name [get_property [lindex $entry 0] clocks]]
    if {![info exists mean($clock)]} {
      set mean($clock) [lindex [arrival_spread [register_clock_pins $clock]] 0]
    }
  }

  set worst 0.0
  foreach entry $entries {
    lassign $entry pin offset
    set clock [get_name [get_property $pin clocks]]
    set target [expr {$mean($clock) + $offset}]
    set error [expr {$target - [clock_arrival $pin]}]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    set buffers [get_cells -quiet [get_full_name $gate]_delay*]

    # The size of the gate first, which moves the pin by a few ps.
    if {abs($error) > 0.3 * $tolerance} {
      unset_dont_touch $gate
      set choice [get_property $gate ref_name]
      set choice_error $error
      foreach cell $macro_gate_cells {
        replace_cell $gate $cell
        set trial [expr {$target - [clock_arrival $pin]}]
        if {abs($trial) < abs($choice_error)} {
          set choice $cell
          set choice_error $trial
        }
      }
      replace_cell $gate $choice
      set_dont_touch $gate
      set error $choice_error
    }

    # Up to two delay buffers in front of the gate, each sized to the best
    # fit. The second one serves a pin that is still early behind the
    # slowest first buffer.
    for {set stage 0} {$stage < $delay_stages} {incr stage} {
      set inserted 0
      if {$error > 0.3 * $tolerance && [llength $buffers] == $stage} {
        unset_dont_touch $gate
        set gate_pin [get_pins -of_objects $gate -filter "is_clock == 1 && direction == input"]
        set box [[$block findInst [get_full_name $gate]] getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        lappend buffers [insert_buffer -buffer_cell [lindex $delay_buffers 0] -load_pins $gate_pin \
          -location $location -buffer_name [get_full_name $gate]_delay \
          -net_name [get_full_name $gate]_delay]
        set_dont_touch $gate
        if {$parasitics ne ""} {
          estimate_parasitics -$parasitics
        }
        set inserted 1
      }
      if {abs($error) <= 0.3 * $tolerance || [llength $buffers] <= $stage} {
        break
      }
      set buffer [lindex $buffers $stage]
      unset_dont_touch $buffer
      set choice [expr {$inserted ? "" : [get_property $buffer ref_name]}]
      set choice_error $error
      foreach cell $delay_buffers {
        replace_cell $buffer $cell
        set trial [expr {$target - [clock_arrival $pin]}]
        if {abs($trial) < abs($choice_error)} {
          set choice $cell
          set choice_error $trial
        }
      }
      if {$inserted && $choice eq ""} {
        unset_dont_touch $gate
        remove_buffers [list $buffer]
        set_dont_touch $gate
        if {$parasitics ne ""} {
          estimate_parasitics -$parasitics
        }
        break
      }
      replace_cell $buffer $choice
      set_dont_touch $buffer
      set error $choice_error
    }
    set worst [expr {max($worst, abs($error))}]
  }
  return $worst
}
