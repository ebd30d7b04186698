source [file dirname [info script]]/settings.tcl

set stage $::env(POWER_STAGE)
set work $::env(POWER_WORK)

# TYPICAL CORNER
# Sign-off reports power at TT. The register files have one view, which
# serves every corner.
foreach lib $lib_files {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(POWER_DEF)

set ::env(HOLD_TEST_PINS) 1
read_sdc constraints/func.sdc

# Clocks stay ideal in the stages before the tree.
if {![string match {[1-4]_*} $stage]} {
  set_propagated_clock [all_clocks]
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# SHARE OF REGISTER OUTPUTS

set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] ni $macro_masters} {
    lappend flops $cell
  }
}
set outputs [get_pins -of_objects $flops -filter "direction == output"]
set annotated 0
foreach pin $outputs {
  if {[lindex [get_property $pin activity] 2] eq "saif"} {
    incr annotated
  }
}
set share [expr {double($annotated) / [llength $outputs]}]
puts [format "power: %d of %d register outputs annotated from the dump (%.1f%%), the rest propagated" \
  $annotated [llength $outputs] [expr {100 * $share}]]
if {$share < $::env(POWER_MIN_SHARE)} {
  error "power: under [expr {100 * $::env(POWER_MIN_SHARE)}]% of the register outputs have activity from the dump"
}

# POWER
report_power -digits 6 -format json > $work/groups.json
report_power -digits 6 -format json -instances [get_cells *] > $work/instances.json
report_power
