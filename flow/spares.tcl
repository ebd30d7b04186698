# SPARE GROUPS
# Each group is one row of spare cells with a tie cell of its own. The spares'
# inputs, the flop's clock and data included, hang on the tie cell, and their
# outputs stay open, so a later metal-only change can take any of them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Keep-outs
# Each macro with its clearance, and the whole band of the ring row, whose
# channels carry the ring pins' wiring.
set keepouts {}
set ring_x0 $core_x1
set ring_x1 $core_x0
set ring_y0 $core_y1
set ring_y1 $core_y0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  lappend keepouts [list [expr {$x0 - $spare_macro_clearance}] [expr {$y0 - $spare_macro_clearance}] \
    [expr {$x1 + $spare_macro_clearance}] [expr {$y1 + $spare_macro_clearance}]]
  if {[string match $spare_ring_pattern [$inst getName]]} {
    set ring_x0 [expr {min($ring_x0, $x0)}]
    set ring_x1 [expr {max($ring_x1, $x1)}]
    set ring_y0 [expr {min($ring_y0, $y0)}]
    set ring_y1 [expr {max($ring_y1, $y1)}]
  }
}
lappend keepouts [list $ring_x0 [expr {$ring_y0 - $spare_macro_clearance}] \
  $ring_x1 [expr {$ring_y1 + $spare_macro_clearance}]]

# A group's row is spare_group_width long, so its centre keeps half of that
# from the core's edges.
set group_width 0.0
foreach {kind master number} $spare_group_cells {
  set group_width [expr {$group_width + $number * double([[$db findMaster $master] getWidth]) / $dbu}]
}
set group_width [expr {$group_width + double([[$db findMaster $spare_tie_master] getWidth]) / $dbu}]

proc spare_site_free {x y} {
  global keepouts group_width core_x0 core_y0 core_x1 core_y1 row_height
  set half [expr {0.5 * $group_width}]
  if {$x - $half < $core_x0 || $x + $half > $core_x1 || $y < $core_y0 + $row_height || $y > $core_y1 - 2 * $row_height} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half > $x0 && $x - $half < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Sites
# A regular grid over the core, then groups at the centres of equal slices of
# the logic where changes are expected: the AHB slave and settings on the
# east side, the hit output at the north edge, and the first stages of the
# synchronizers.
set spare_sites {}
for {set y [expr {$core_y0 + 0.5 * [lindex $spare_grid_pitch 1]}]} {$y < $core_y1} {set y [expr {$y + [lindex $spare_grid_pitch 1]}]} {
  for {set x [expr {$core_x0 + 0.5 * [lindex $spare_grid_pitch 0]}]} {$x < $core_x1} {set x [expr {$x + [lindex $spare_grid_pitch 0]}]} {
    if {[spare_site_free $x $y]} {
      lappend spare_sites [list grid $x $y]
    }
  }
}

foreach {focus pattern groups} $spare_focus {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend points [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
    }
  }
  if {[llength $points] < $groups} {
    error "spares: $focus ($pattern) has [llength $points] cells for $groups groups"
  }
  set points [lsort -real -index 0 $points]
  set slice [expr {double([llength $points]) / $groups}]
  for {set slice_index 0} {$slice_index < $groups} {incr slice_index} {
    set members [lrange $points [expr {int($slice_index * $slice)}] [expr {int(($slice_index + 1) * $slice) - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $members {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]

    # A centre in a keep-out moves north or south by whole rows to the
    # nearest free place.
    set placed 0
    for {set step 0} {$step < 200 && !$placed} {incr step} {
      foreach offset [list [expr {$step * $row_height}] [expr {-$step * $row_height}]] {
        if {[spare_site_free $x [expr {$y + $offset}]]} {
          lappend spare_sites [list $focus $x [expr {$y + $offset}]]
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "spares: no free place near the centre of $focus group $slice_index"
    }
  }
}

# GROUPS
set tie_master [$db findMaster $spare_tie_master]
set spare_index 0
set spare_count 0
foreach spare_site $spare_sites {
  lassign $spare_site region x y
  set group_name [format "%s%02d" $region $spare_index]
  incr spare_index

  # Row and site of the group's first cell
  set row_index [expr {int(round(($y - $core_y0) / $row_height))}]
  set y_row [expr {$core_y0 + $row_index * $row_height}]
  set x_site [expr {$core_x0 + $site_width * round(($x - 0.5 * $group_width - $core_x0) / $site_width)}]
  set orient [expr {$row_index % 2 == 0 ? "R0" : "MX"}]

  set tie [odb::dbInst_create $block $tie_master spare_${group_name}_tie]
  set tie_net [odb::dbNet_create $block spare_${group_name}_lo]
  [$tie findITerm L] connect $tie_net
  set group_cells [list $tie]
  foreach {kind master_name number} $spare_group_cells {
    set master [$db findMaster $master_name]
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${group_name}_${kind}_$n]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      # The tree builder stops at a dont-touch flop, so only gates get it.
      if {[$master isSequential] == 0} {
        $inst setDoNotTouch 1
      }
      lappend group_cells $inst
      incr spare_count
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  set cursor [expr {round($x_site * $dbu)}]
  foreach inst $group_cells {
    $inst setOrient $orient
    $inst setLocation $cursor [expr {round($y_row * $dbu)}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
}
global_connect
puts [format "spares: %d groups, %d spare cells, %.2f um each group" [llength $spare_sites] $spare_count $group_width]
