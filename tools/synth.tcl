# INPUTS
source flow/settings.tcl
set out_dir $::env(SYNTH_DIR)
set netlist $::env(SYNTH_NETLIST)
set rtl_files $::env(RTL_FILES)
set define_options {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend define_options -define $define
  }
}
file mkdir $out_dir

# A module synthesized on its own for a comparison needs no constraints, and
# the modules in SYNTH_BOXES stay black boxes named by their parameters.
set top $design
if {[info exists ::env(SYNTH_TOP)]} {
  set top $::env(SYNTH_TOP)
}
set sdc_file {}
if {[info exists ::env(SDC_FUNC)]} {
  set sdc_file $::env(SDC_FUNC)
}
set box_options {}
if {[info exists ::env(SYNTH_BOXES)]} {
  foreach box $::env(SYNTH_BOXES) {
    if {$box ne $top} {
      lappend box_options -blackbox $box
    }
  }
}
if {$box_options ne {}} {
  lappend box_options -boxes_by_parameters
}

set_thread_count $::env(THREADS)

# LIBRARIES
# Liberty files come in the order of the settings, standard cells first so that
# the first one gives the units (ps, fF), and the macros' typical views last.
foreach lib $lib_files {
  read_liberty $lib
}

# Besides the bars of the layout, flops map to DFFHQN only, since that is the
# cell that the scan swap replaces by SDFH.
set_dont_use [concat $dont_use_cells {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# DESIGN
read_rtl -top $top {*}$box_options {*}$define_options {*}$rtl_files

# Registers stay as written, equal and constant ones included, so that the
# register-by-register comparison with the RTL can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# The instantiated clock gates stay, even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# CONSTRAINTS
if {$sdc_file ne {}} {
  read_sdc -read_dir /opt/signoff $sdc_file
}

# BUILD
# The longest search of the mapper: on this netlist 70 um2 less than the
# default effort at the same estimated slack, for about three minutes.
synthesize -effort max -stages $out_dir/stages

# RESULTS
write_netlist $netlist
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
