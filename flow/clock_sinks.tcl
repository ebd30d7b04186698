# Register clock pins of a clock, with clock gates and register files left out.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Late rising arrival of a clock pin, in ps.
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
