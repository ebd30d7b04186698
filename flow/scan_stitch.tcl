# SCAN FLOPS BY CLOCK
# A flop behind a clock gate is found under the gate's root clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array unset domain
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  set box [$inst getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  lappend domain([get_name $clocks]) [list $inst $x $y]
  set location($inst) [list $x $y]
}

# CHAINS PER CLOCK
# Chains are shared out by flop count, at least one a clock, by largest
# remainder.
set total 0
foreach clock [array names domain] {
  incr total [llength $domain($clock)]
}
set given 0
set remainders {}
foreach clock [array names domain] {
  set share [expr {double($scan_chains) * [llength $domain($clock)] / $total}]
  set count($clock) [expr {max(1, int($share))}]
  incr given $count($clock)
  lappend remainders [list $clock [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $scan_chains} {
    break
  }
  incr count([lindex $entry 0])
  incr given
}
if {$given != $scan_chains} {
  error "scan: $given chains for $scan_chains scan ports"
}

# RESET STATE
# The reset ports are held asserted and the test pins low. A flop whose D
# settles is tied to that value, and the next flops settle behind it, until no
# more do. Only a flop whose clock gates are all open in reset takes its D
# there. A gate of registers without reset stays shut in reset, so its flops
# keep what they held.
proc clock_open_in_reset {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return 1
    }
    set cell [get_cells -of_objects $driver]
    set library_cell [get_property $cell liberty_cell]
    if {[get_property $library_cell is_clock_gate]} {
      set enable [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/ENA]]
      set test [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/SE]]
      if {$enable ne "1" && $test ne "1"} {
        return 0
      }
      set pin [get_pins [get_full_name $cell]/CLK]
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      return 1
    }
  }
}

foreach {port value} $scan_reset_ports {
  set_case_analysis $value [get_ports $port]
}
set unsettled [array names location]
array unset reset_value
while {1} {
  set settled {}
  set left {}
  foreach inst $unsettled {
    set value [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]]
    if {$value in {0 1} && [clock_open_in_reset $inst]} {
      set reset_value($inst) $value
      lappend settled $inst
    } else {
      lappend left $inst
    }
  }
  if {[llength $settled] == 0} {
    break
  }
  # Ties are set once a pass, because each one starts the constants anew.
  foreach inst $settled {
    set_case_analysis [expr {1 - $reset_value($inst)}] [sta::find_pin "[$inst getName]/QN"]
  }
  set unsettled $left
}
foreach inst [array names reset_value] {
  unset_case_analysis [sta::find_pin "[$inst getName]/QN"]
}
foreach {port value} $scan_reset_ports {
  unset_case_analysis [get_ports $port]
}
set cleared 0
foreach inst [array names reset_value] {
  if {$reset_value($inst) == 0} {
    incr cleared
  }
}
puts "scan: reset clears $cleared of [array size location] flops"

# REGIONS
# Each clock's flops are cut in two along the longer side of their spread,
# in proportion to the chains on either side, until every part is one chain.
proc split_flops {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set flops [lsort -real -index $axis $flops]
  set low [expr {$parts / 2}]
  set cut [expr {[llength $flops] * $low / $parts}]
  return [concat [split_flops [lrange $flops 0 $cut-1] $low] \
    [split_flops [lrange $flops $cut end] [expr {$parts - $low}]]]
}

# ORDER
# Inside its region a chain runs in horizontal bands, west to east and back.
# The band height is chosen for the shortest total wire.
set chains {}
foreach clock [lsort [array names domain]] {
  foreach flops [split_flops $domain($clock) $count($clock)] {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1.0)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_min, 1.0)}]
    set bands [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
    set keyed {}
    foreach flop $flops {
      lassign $flop inst x y
      set band [expr {min($bands - 1, int(($y - $y_min) * $bands / $height))}]
      set along [expr {$band % 2 == 0 ? $x : -$x}]
      lappend keyed [list $band $along $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
    set box [[lindex $order 0] getBBox]
    lappend chains [list [expr {[$box yMin] + [$box yMax]}] $clock $order]
  }
}

# PORTS
# Each clock's chains go to the scan ports of that clock in the order of
# their first flop from south to north, as the ports stand on the west edge.
foreach {clock ports} $scan_port_clocks {
  if {![info exists count($clock)] || $count($clock) != [llength $ports]} {
    error "scan: $clock has [llength $ports] scan ports for its chains"
  }
  set inputs {}
  foreach index $ports {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend inputs [list $index [expr {[$box yMin] + [$box yMax]}]]
  }
  set port_order($clock) [lsort -integer -index 1 $inputs]
}
set chains [lsort -real -index 0 $chains]
foreach chain $chains {
  set clock [lindex $chain 1]
  set entry [lindex $port_order($clock) 0]
  set port_order($clock) [lrange $port_order($clock) 1 end]
  set index [lindex $entry 0]
  set chain_clock($index) $clock
  set chain_order($index) [lindex $chain 2]
  foreach {port name} {in_location scan_in out_location scan_out} {
    set box [[$block findBTerm "$name\[$index\]"] getBBox]
    set ${port}($index) [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
      [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
  }
}

# CHAIN ENDS
# In the functional mode scan_out shows the last flop of its chain, so each
# chain must end on a flop that reset clears. A chain that does not takes the
# cleared flop of its clock that adds the least wire: one of its own moves to
# the end, or one of another chain trades places with one of its flops, so
# that every chain keeps its length. The wire is counted from pin to pin
# through the flop centres.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc chain_point {index position} {
  global chain_order location in_location out_location
  if {$position < 0} {
    return $in_location($index)
  }
  if {$position >= [llength $chain_order($index)]} {
    return $out_location($index)
  }
  return $location([lindex $chain_order($index) $position])
}

# Wire added when the flop at position is replaced by a point, or dropped
# where point is empty
proc wire_change {index position point} {
  set before [chain_point $index [expr {$position - 1}]]
  set here [chain_point $index $position]
  set after [chain_point $index [expr {$position + 1}]]
  set change [expr {-[distance $before $here] - [distance $here $after]}]
  if {$point eq ""} {
    return [expr {$change + [distance $before $after]}]
  }
  return [expr {$change + [distance $before $point] + [distance $point $after]}]
}

proc chain_wire {index} {
  global chain_order
  set wire 0.0
  for {set position -1} {$position < [llength $chain_order($index)]} {incr position} {
    set wire [expr {$wire + [distance [chain_point $index $position] [chain_point $index [expr {$position + 1}]]]}]
  }
  return $wire
}

# A synchronizer's first stage may not end a chain, or scan_out would come
# straight from the crossing. Nor may a flop behind a clock gate: after the
# reset ends, an enable that a four-state simulation cannot resolve makes the
# gated clock, and so scan_out, unknown, as it did for u_ahb_slave.access_hold.
proc behind_gate {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set library_cell [get_property [get_cells -of_objects $driver] liberty_cell]
    if {[get_property $library_cell is_clock_gate]} {
      return 1
    }
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
      return 0
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
}

# The last flop must also keep its reset value once the reset ends and the
# block is idle, so it must hold itself (its own output feeds its D, as with
# a load condition or a count). A flop that loads every cycle takes unknown
# data after the reset, as u_points.view_anchor did.
array set holds {}
proc holds_itself {inst} {
  global holds
  set name [$inst getName]
  if {![info exists holds($name)]} {
    set clock_pin [get_full_name [sta::find_pin "$name/CLK"]]
    set holds($name) 0
    foreach start [get_fanin -to [sta::find_pin "$name/D"] -startpoints_only -flat] {
      if {[get_full_name $start] eq $clock_pin} {
        set holds($name) 1
        break
      }
    }
  }
  return $holds($name)
}

proc can_end {inst} {
  global reset_value scan_first_stage
  expr {[info exists reset_value($inst)] && $reset_value($inst) == 0
    && ![string match *$scan_first_stage* [$inst getName]] && ![behind_gate $inst]
    && [holds_itself $inst]}
}

set indices [lsort -integer [array names chain_order]]
foreach index $indices {
  set wire_before($index) [chain_wire $index]
}
foreach index $indices {
  set order $chain_order($index)
  set last [lindex $order end]
  if {[can_end $last]} {
    continue
  }
  set out $out_location($index)

  # Candidates in order of the detour at the end. The first and last flop of
  # every chain stay where they are.
  set candidates {}
  foreach other $indices {
    if {$chain_clock($other) ne $chain_clock($index)} {
      continue
    }
    set flops $chain_order($other)
    for {set position 1} {$position < [llength $flops] - 1} {incr position} {
      set inst [lindex $flops $position]
      if {[can_end $inst]} {
        set point $location($inst)
        set detour [expr {[distance $location($last) $point] + [distance $point $out] \
          - [distance $location($last) $out]}]
        lappend candidates [list $detour $other $position]
      }
    }
  }

  set removal {}
  for {set partner 0} {$partner < [llength $order]} {incr partner} {
    lappend removal [wire_change $index $partner ""]
  }
  set before_last [chain_point $index [expr {[llength $order] - 2}]]

  # The search stops where the detour alone exceeds the best total, which
  # leaves out only the small gain from cutting a flop out of its place.
  set best {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate detour other position
    if {[llength $best] > 0 && $detour >= [lindex $best 0]} {
      break
    }
    if {$other == $index} {
      set added [expr {$detour + [lindex $removal $position]}]
      if {[llength $best] == 0 || $added < [lindex $best 0]} {
        set best [list $added $other $position $position]
      }
      continue
    }
    set point $location([lindex $chain_order($other) $position])
    for {set partner 1} {$partner < [llength $order]} {incr partner} {
      if {$partner == [llength $order] - 1} {
        set here [expr {[distance $before_last $point] + [distance $point $out] \
          - [distance $before_last $location($last)] - [distance $location($last) $out]}]
      } else {
        set here [expr {$detour + [lindex $removal $partner]}]
      }
      set added [expr {$here + [wire_change $other $position $location([lindex $order $partner])]}]
      if {[llength $best] == 0 || $added < [lindex $best 0]} {
        set best [list $added $other $position $partner]
      }
    }
  }
  if {[llength $best] == 0} {
    error "scan: chain $index has no flop of $chain_clock($index) that reset clears"
  }

  lassign $best added other position partner
  set end [lindex $chain_order($other) $position]
  if {$other != $index} {
    lset chain_order($other) $position [lindex $order $partner]
  }
  set chain_order($index) [concat [lreplace $order $partner $partner] [list $end]]
}

# STITCH
set report [open $build_dir/reports/scan_chains.txt w]
foreach index $indices {
  set clock $chain_clock($index)
  set order $chain_order($index)

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # The RTL ties scan_out low. The tie and the buffers that carried it go
  # once nothing else reads them.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  $scan_out connect $net

  set wire [chain_wire $index]
  puts [format "scan: chain %2d on %-8s %5d flops, wire %7.1f um (%+.1f), ends on %s" $index $clock \
    [llength $order] $wire [expr {$wire - $wire_before($index)}] [[lindex $order end] getName]]
  puts $report "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
