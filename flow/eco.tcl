source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_backend.tcl
source [file dirname [info script]]/schedule.tcl

set sdc_file constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
file mkdir $build_dir/reports

read_corner_libraries
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own SPEF of each corner is read where it is given, and the
# routed wires are extracted otherwise.
set spef_given 1
foreach corner $corners {
  set variable ECO_SPEF_[string toupper $corner]
  if {![info exists ::env($variable)]} {
    set spef_given 0
  }
}
set spef $build_dir/reports/6_eco_route.spef
if {$spef_given} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
} elseif {[catch {extract_for_timing $spef} message]} {
  # Extraction refuses a layout with shorts. The global routes then give
  # the estimate, and the router markers must be cleared first.
  puts "eco: no extraction ($message), timing on global routes"
  estimate_parasitics -global_routing
}

puts "eco: timing of the routed design"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_tns -min

# Pins of every net, with the master and place of each instance, so that the
# nets that the repair touches can be found afterwards.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# REPAIR
set before [net_signatures]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10

# The schedule is trimmed on the extracted wires, which move the tree a
# little against the global routes.
for {set round 1} {$round <= $schedule_rounds} {incr round} {
  set worst [trim_schedule $schedule $schedule_tolerance ""]
  puts [format "eco: round %d, worst schedule error %.1f ps" $round $worst]
  if {$worst <= 0.3 * $schedule_tolerance} {
    break
  }
}
detailed_placement
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Wires of every net whose pins were added, removed, resized or moved go, so
# that the router lays them again along the new guides. The repair also
# drops the wires of nets that it tried and took back, and those count too.
set after [net_signatures]
set touched 0
dict for {name pins} $after {
  set net [$block findNet $name]
  set unchanged [expr {[dict exists $before $name] && [dict get $before $name] eq $pins}]
  if {$unchanged && ([$net getWire] ne "NULL" || [llength $pins] + [llength [$net getBTerms]] < 2)} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
global_route -end_incremental -congestion_report_file $build_dir/reports/6_eco_congestion.rpt \
  -allow_congestion
puts "eco: $touched nets to route again"

# DETAILED ROUTE
if {$touched > 0} {
  set route_drc $build_dir/reports/6_eco_drc.rpt
  set route_options {}
  source_hook eco
  detailed_route -output_drc $route_drc \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1 {*}$route_options
  puts "eco: [count_markers $route_drc] router markers after detailed route"
}

# REPORTS
set parasitics extracted
if {[catch {extract_for_timing $spef} message]} {
  puts "eco: no extraction ($message), timing on global routes"
  estimate_parasitics -global_routing
  set parasitics "on global routes"
}
puts "eco: timing after the repair, $parasitics"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_tns -min
check_antennas -report_file $build_dir/reports/6_eco_antenna.rpt

# CHECKPOINT
write_db $build_dir/6_eco.odb
