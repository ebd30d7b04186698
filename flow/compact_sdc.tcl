# READING
proc sdc_commands {path} {
  set channel [open $path]
  set commands {}
  set command ""
  while {[gets $channel line] >= 0} {
    if {$command eq "" && ([string match #* $line] || [string trim $line] eq "")} {
      continue
    }
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    append command $line
    lappend commands [sdc_words $command]
    set command ""
  }
  close $channel
  return $commands
}

# Words of a command, with bracketed and braced words kept whole.
proc sdc_words {text} {
  set words {}
  set word ""
  set brackets 0
  set braces 0
  foreach char [split $text ""] {
    if {$braces > 0} {
      if {$char eq "\{"} {
        incr braces
      } elseif {$char eq "\}"} {
        incr braces -1
      }
      append word $char
      continue
    }
    switch -- $char {
      "\{" { incr braces }
      "\[" { incr brackets }
      "\]" { incr brackets -1 }
    }
    if {$brackets == 0 && [string is space $char]} {
      if {$word ne ""} {
        lappend words $word
        set word ""
      }
    } else {
      append word $char
    }
  }
  if {$word ne ""} {
    lappend words $word
  }
  return $words
}

# {kind names} of an object word such as [get_pins {a}] or
# [list [get_ports {a}] [get_ports {b}]]; empty for any other word.
proc sdc_objects {word} {
  if {![string match {\[get_*} $word] && ![string match {\[list *} $word]} {
    return {}
  }
  set found {}
  foreach {all kind names} [regexp -all -inline {\[(get_\w+) \{([^\}]*)\}\]} $word] {
    dict lappend found $kind {*}$names
  }
  if {[dict size $found] == 0} {
    return {}
  }
  return $found
}

# COMPACT NAMES
proc format_number {word} {
  if {[string is double -strict $word] && [string first . $word] >= 0} {
    set word [string trimright $word 0]
    set word [string trimright $word .]
  }
  return $word
}

proc compact_ports {names} {
  set buses {}
  set singles {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      lappend singles $name
    }
  }
  set result {}
  foreach bus [lsort [dict keys $buses]] {
    set bits [lsort -integer -unique [dict get $buses $bus]]
    if {[llength $bits] == [llength [get_ports "$bus\[*\]"]]} {
      lappend result "$bus\[*\]"
    } else {
      foreach bit $bits {
        lappend result "$bus\[$bit\]"
      }
    }
  }
  return [concat $result [lsort -unique $singles]]
}

proc sorted_names {objects} {
  lsort -unique [lmap object $objects { get_full_name $object }]
}

# A register clock query first, then name patterns, then names.
proc compact_pins {names} {
  set names [lsort -unique $names]
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  set count [llength $clocks]
  for {set mask 1} {$mask < (1 << $count)} {incr mask} {
    set chosen {}
    for {set i 0} {$i < $count} {incr i} {
      if {$mask & (1 << $i)} {
        lappend chosen [lindex $clocks $i]
      }
    }
    if {[sorted_names [all_registers -clock $chosen -clock_pins]] eq $names} {
      return [list query "all_registers -clock {$chosen} -clock_pins"]
    }
  }

  # Index digits and the synthesis suffix after a register name become *.
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set groups {}
  foreach name $names {
    set pattern [regsub -all {\[[0-9]+\]} $name *]
    set pattern [regsub -all {\$[^/]*} $pattern *]
    set pattern [regsub -all {[0-9]+} $pattern *]
    set pattern [regsub -all {\*+} $pattern *]
    dict lappend groups $pattern $name
  }
  set patterns {}
  dict for {pattern members} $groups {
    set matched [sorted_names [get_pins -quiet $pattern]]
    set exact [expr {[llength $matched] == [llength $members]}]
    foreach pin $matched {
      if {![dict exists $wanted $pin]} {
        set exact 0
        break
      }
    }
    if {$exact} {
      lappend patterns $pattern
    } else {
      lappend patterns {*}$members
    }
  }
  return [list names $patterns]
}

proc port_list {names} {
  set lines {}
  set line ""
  foreach name [compact_ports $names] {
    if {$line ne "" && [string length "$line $name"] > 72} {
      lappend lines $line
      set line $name
    } else {
      set line [string trim "$line $name"]
    }
  }
  lappend lines $line
  return "\[get_ports {[join $lines "\n        "]}\]"
}

proc object_word {objects} {
  set parts {}
  dict for {kind names} $objects {
    if {$kind eq "get_ports"} {
      lappend parts [port_list $names]
    } elseif {$kind eq "get_pins" && [llength $names] > 1} {
      lassign [compact_pins $names] form value
      if {$form eq "query"} {
        lappend parts "\[$value\]"
      } else {
        lappend parts "\[get_pins {[join $value "\n        "]}\]"
      }
    } else {
      lappend parts "\[$kind {[join $names]}\]"
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts " \\\n    "]\]"
}

# One command, with object lists compacted and long lines broken before
# their object options.
proc command_text {words} {
  set parts {}
  foreach word $words {
    set objects [sdc_objects $word]
    if {[dict size $objects] > 0} {
      set word [object_word $objects]
    }
    lappend parts $word
  }
  set text [join $parts]
  if {[string length $text] <= 90 && [string first \n $text] < 0} {
    return $text
  }
  set text ""
  foreach part $parts {
    if {$part in {-from -to -through -reference_pin -rise_from -fall_from -rise_to -fall_to}} {
      append text " \\\n   "
    }
    append text " " $part
  }
  return [string range $text 1 end]
}

proc with_object {head object} {
  if {[string length "$head $object"] > 90 || [string first \n $head] >= 0} {
    return "$head \\\n    $object"
  }
  return "$head $object"
}

# WRITING
set sdc_sections {
  CLOCKS {create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups}
  {PORT DELAYS} {set_input_delay set_output_delay}
  EXCEPTIONS {set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing}
  {CASE ANALYSIS} {set_case_analysis}
  {ON-CHIP VARIATION} {set_timing_derate}
  {PORT DRIVERS AND LOADS} {set_driving_cell set_load set_input_transition}
  {DESIGN RULES} {set_max_transition set_max_capacitance set_max_fanout}
}

# write_sdc names every object: one command a port, and each exception with
# the thousands of register pins that its query found. The compact file
# states the same constraints with port lists, whole buses as bus[*], and
# pin lists as the register query or the name patterns that give exactly
# those pins in the loaded design.
proc write_compact_sdc {expanded compact header} {
  global sdc_sections
  set section_of {}
  foreach {section names} $sdc_sections {
    foreach name $names {
      dict set section_of $name $section
    }
  }

  # Commands on one port or clock are gathered by what they say apart from
  # it. Port delays are gathered a port at a time, so that the ports that
  # share all their delays stand together.
  set position 0
  set shared {}
  set delays {}
  set order {}
  foreach words [sdc_commands $expanded] {
    incr position
    set words [lmap word $words { format_number $word }]
    set command [lindex $words 0]
    # With both corners loaded the timer names the slow library of the port
    # driver, which would give the fast corner a slow driver. The driver is
    # handed over by cell alone, as the mode's own SDC names it.
    if {$command eq "set_driving_cell"} {
      set at [lsearch -exact $words -library]
      if {$at >= 0} {
        set words [lreplace $words $at [expr {$at + 1}]]
      }
    }
    set section OTHER
    if {[dict exists $section_of $command]} {
      set section [dict get $section_of $command]
    }
    set last [sdc_objects [lindex $words end]]
    set kind [lindex [dict keys $last] 0]
    if {[dict size $last] != 1 || $kind ni {get_ports get_clocks}} {
      dict set order [list $section $position] [command_text $words]
      continue
    }
    set key [list $section $kind [lrange $words 0 end-1]]
    if {$section eq "PORT DELAYS"} {
      foreach port [dict get $last $kind] {
        dict lappend delays $port [lrange $words 0 end-1]
      }
    } else {
      set names {}
      if {[dict exists $shared $key]} {
        set names [lindex [dict get $shared $key] 1]
      }
      dict set shared $key [list $position [concat $names [dict get $last $kind]]]
    }
  }
  dict for {key entry} $shared {
    lassign $key section kind words
    lassign $entry position names
    set object [expr {$kind eq "get_ports" ? [port_list $names] : "\[get_clocks {[join $names]}\]"}]
    dict set order [list $section $position] [with_object [command_text $words] $object]
  }
  set groups {}
  dict for {port commands} $delays {
    dict lappend groups $commands $port
  }
  dict for {commands ports} $groups {
    incr position
    set lines [lmap words $commands { with_object [command_text $words] [port_list $ports] }]
    dict set order [list "PORT DELAYS" $position] [join $lines \n]
  }

  set channel [open $compact w]
  puts $channel $header
  foreach section [concat OTHER [dict keys $sdc_sections]] {
    # A library read for each corner repeats its cells' derates.
    set texts {}
    foreach key [lsort -integer -index 1 [dict keys $order]] {
      set text [dict get $order $key]
      if {[lindex $key 0] eq $section && $text ni $texts} {
        lappend texts $text
      }
    }
    if {[llength $texts] == 0} {
      continue
    }
    if {$section ne "OTHER"} {
      puts $channel "\n# $section"
    }
    puts $channel [join $texts [expr {$section eq "PORT DELAYS" ? "\n\n" : "\n"}]]
  }
  close $channel
}

# Two written SDC files hold the same constraints when they agree line for
# line outside their comments.
proc same_constraints {first second} {
  foreach path [list $first $second] {
    set channel [open $path]
    set lines {}
    foreach line [split [read $channel] \n] {
      if {![string match #* $line]} {
        lappend lines $line
      }
    }
    close $channel
    lappend texts $lines
  }
  lassign $texts one two
  set count [expr {max([llength $one], [llength $two])}]
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $one $i] ne [lindex $two $i]} {
      puts "views: $first and $second differ at constraint line [expr {$i + 1}]"
      puts "  [string range [lindex $one $i] 0 150]"
      puts "  [string range [lindex $two $i] 0 150]"
      return 0
    }
  }
  return 1
}
