# INPUTS
source flow/settings.tcl
set equiv_dir $::env(EQUIV_DIR)

foreach lib $lib_files {
  read_liberty $lib
}
read_rtl -top $design {*}$::env(RTL_FILES)

# REFERENCE
# The RTL ties scan_out low, while the layout drives it from the chains.
remove_ports scan_out
write_reference -findings $equiv_dir/in/ref.found $equiv_dir/in/ref.v

# Values that the RTL leaves open may take any value in the netlist.
set golden_x free
set findings [open $equiv_dir/in/ref.found]
foreach line [split [read $findings] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $findings

# JOB
set template [open tools/equiv_job.yaml]
set job [string map [list \
  @TOP@ $design \
  @LIBERTY@ [join [lmap lib $lib_files { format '%s' [file normalize $lib] }] ", "] \
  @GOLDEN_X@ $golden_x \
  @CLOCKS@ [join [lmap clock $::env(CLOCKS) { format '%s' $clock }] ", "] \
  @THREADS@ $::env(THREADS)] [read $template]]
close $template
set out [open $equiv_dir/job.yaml w]
puts -nonewline $out $job
close $out
