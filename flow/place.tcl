source [file dirname [info script]]/settings.tcl

set sdc_file constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
file mkdir $build_dir/reports

read_db $build_dir/3_pdn.odb
foreach lib $lib_files {
  read_liberty $lib
}
read_sdc $sdc_file

# PARASITICS AND LAYERS
source $platform_dir/setRC.tcl
# The kit's clock estimate is a 51 ohm/um wire. Trees are built on M5.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

# The checker counts the taps under the channel blockages as misplaced, so
# the blockages go once global placement has kept other logic out.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# The scan ports take their delays from the flops at the chain ends, which
# exist only now.
read_sdc $sdc_file

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the integrator sees
# the buffer's pin load and drive and not the logic behind it.
buffer_ports -inputs -outputs

# REPAIR
# A fanout limit gives scan_en, the resets and the settings their buffer
# trees.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
global_connect

# SPARE CELLS
source [file dirname [info script]]/spares.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell added since the grid was built must be on both supplies.
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "place: $unpowered supply pins on no net"
}

# REPORTS
estimate_parasitics -placement
set timing $build_dir/reports/4_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end > $timing
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $timing
}
report_worst_slack -max >> $timing
report_wns >> $timing
report_tns >> $timing
report_check_types -max_slew -max_capacitance -max_fanout >> $timing
report_design_area >> $timing

puts "place: timing at SS with placement parasitics"
report_checks -path_delay max -group_path_count 3 -format end
report_worst_slack -max
report_tns
report_design_area

# CHECKPOINT
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
