source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_backend.tcl
source [file dirname [info script]]/schedule.tcl

set sdc_file constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
file mkdir $build_dir/reports

read_corner_libraries
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# GLOBAL ROUTE
set congestion $build_dir/reports/6_route_congestion.rpt
file delete $congestion
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $congestion -allow_congestion -verbose
set overflow [count_overflows $congestion]
puts "route: $overflow congested places after global route"
if {$overflow > 0} {
  error "route: global route overflows in $overflow places, see $congestion"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
puts "route: timing at global route, before repair"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# The global routes move the tree a little, so the schedule is trimmed on
# them before the wires are laid.
for {set round 1} {$round <= $schedule_rounds} {incr round} {
  set worst [trim_schedule $schedule $schedule_tolerance global_routing]
  puts [format "route: round %d, worst schedule error %.1f ps" $round $worst]
  if {$worst <= 0.3 * $schedule_tolerance} {
    break
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
set overflow [count_overflows $congestion]
puts "route: $overflow congested places after repair"
if {$overflow > 0} {
  error "route: global route overflows in $overflow places after repair, see $congestion"
}

estimate_parasitics -global_routing
puts "route: timing at global route, after repair"
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_tns -min

# DETAILED ROUTE
set route_drc $build_dir/reports/6_route_drc.rpt
set route_options {}
source_hook route
detailed_route -output_drc $route_drc \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1 {*}$route_options
set markers [count_markers $route_drc]
puts "route: $markers router markers after detailed route"

check_antennas -report_file $build_dir/reports/6_route_antenna.rpt

# CHECKPOINT
write_db $build_dir/6_route.odb
