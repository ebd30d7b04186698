source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_backend.tcl

file mkdir $build_dir/reports
read_db $build_dir/6_power.odb

# FILL
filler_placement $filler_cells
check_placement -verbose

# SUPPLIES
# The rules are those of the power grid, given again so that the fillers
# and every cell added since are on both supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "finish: $unpowered supply pins on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FINAL CHECKS
check_antennas -report_file $build_dir/reports/6_final_antenna.rpt
report_design_area

# CHECKPOINT
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# GDS
# The register files have no layout of their own, so their cells stay empty.
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
set merge [list $python scripts/merge_gds.py $build_dir/6_final.def $build_dir/6_final.gds \
  --tech $klayout_tech --allow-empty $empty_gds_cells]
foreach lef [concat [list $tech_lef] $cell_lefs] {
  lappend merge --lef $lef
}
foreach gds $gds_files {
  lappend merge --gds $gds
}
exec {*}$merge >@ stdout 2>@ stderr
