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

    # A chain must not end on the first stage of a synchronizer, whose
    # output would then reach scan_out straight from the crossing.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      set name [[lindex $order $last] getName]
      if {![string match *$scan_first_stage* $name]} {
        break
      }
    }
    if {$last < 0} {
      error "scan: a chain of $clock holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    set box [[lindex $order 0] getBBox]
    lappend chains [list [expr {[$box yMin] + [$box yMax]}] $clock $order]
  }
}

# PORTS
# Chains go to the scan ports in the order of their first flop from south to
# north, as the ports stand on the west edge.
set inputs {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend inputs [list $index [expr {[$box yMin] + [$box yMax]}]]
}
set inputs [lsort -integer -index 1 $inputs]
set chains [lsort -real -index 0 $chains]

# STITCH
set report [open $build_dir/reports/scan_chains.txt w]
foreach chain $chains entry $inputs {
  lassign $chain first_y clock order
  set index [lindex $entry 0]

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

  puts [format "scan: chain %2d on %-8s %5d flops" $index $clock [llength $order]]
  puts $report "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
