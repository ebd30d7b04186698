# INPUTS
source flow/settings.tcl
set equiv_dir $::env(EQUIV_DIR)

# EQUIV_TOP names a module to compare on its own, with the modules of
# EQUIV_BOXES as black boxes named by their parameters.
set top $design
if {[info exists ::env(EQUIV_TOP)]} {
  set top $::env(EQUIV_TOP)
}
set box_options {}
if {[info exists ::env(EQUIV_BOXES)]} {
  foreach box $::env(EQUIV_BOXES) {
    if {$box ne $top} {
      lappend box_options -blackbox $box
    }
  }
}
if {$box_options ne {}} {
  lappend box_options -boxes_by_parameters
}
set define_options {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend define_options -define $define
  }
}
set held_inputs {scan_en}
if {[info exists ::env(EQUIV_HELD)]} {
  set held_inputs $::env(EQUIV_HELD)
}

foreach lib $lib_files {
  read_liberty $lib
}
read_rtl -top $top {*}$box_options {*}$define_options {*}$::env(RTL_FILES)

# PORTS
set inputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs [regsub {\[[0-9]+\]$} [get_name $port] {}]
  }
}
set inputs [lsort -unique $inputs]

# Without a list of clocks the clock inputs are found by the team's names:
# clk, a letter and clk (hclk, wclk, rclk), or clk_ and a domain.
set clocks {}
if {[info exists ::env(CLOCKS)]} {
  set clocks $::env(CLOCKS)
}
if {$clocks eq {}} {
  set clocks [lsearch -all -inline -regexp $inputs {^([a-z]?clk|clk_[a-z0-9]+)$}]
}

# Test inputs are held at 0 where the RTL has them.
set constants [lmap input $held_inputs {
  if {$input ni $inputs} continue
  format "%s: 0" $input
}]

# REFERENCE
# The RTL ties scan_out low, while the layout drives it from the chains. A
# module compared on its own is a netlist from synthesis, without chains, and
# keeps the port.
if {![info exists ::env(EQUIV_TOP)]} {
  remove_ports scan_out
}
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
  @TOP@ $top \
  @LIBERTY@ [join [lmap lib $lib_files { format '%s' [file normalize $lib] }] ", "] \
  @GOLDEN_X@ $golden_x \
  @CLOCKS@ [join [lmap clock $clocks { format '%s' $clock }] ", "] \
  @CONSTANTS@ [join $constants ", "] \
  @THREADS@ $::env(THREADS)] [read $template]]
close $template
set out [open $equiv_dir/job.yaml w]
puts -nonewline $out $job
close $out
