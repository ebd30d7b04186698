source flow/settings.tcl
source flow/settings_backend.tcl

set database $build_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
foreach name {hold_buffer_budget slvt_budget} {
  set variable [string toupper $name]
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "budget_report: [file tail $database]"

# AREAS
# Standard cells are counted without fillers and taps, which only the
# layout needs. Hold buffers are the cells that hold repair adds, which it
# names hold<n>.
set cell_area 0.0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller] || [string match FILLER* $name]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set misses 0
proc figure {name value {limit ""}} {
  global misses
  set line [format "FIGURE %s %.2f" $name $value]
  if {$limit ne ""} {
    if {$value > $limit} {
      append line "   (MISS, limit $limit)"
      incr misses
    } else {
      append line "   (limit $limit)"
    }
  }
  puts $line
}

figure standard_cells $cells
figure standard_cell_area_um2 $cell_area
figure hold_buffers $hold_cells
figure hold_buffer_area_um2 $hold_area
figure hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}] $hold_buffer_budget
figure slvt_cells $slvt_cells
figure slvt_cells_pct [expr {100.0 * $slvt_cells / $cells}] $slvt_budget
figure utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts "budget_report: $misses misses"
if {$misses > 0} {
  exit 1
}
