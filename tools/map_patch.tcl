# INPUTS
# Words: the patch module, the netlist to write, then the masters that the
# mapping may use. Every other cell of the kit is barred.
source flow/settings.tcl
lassign $argv patch_file netlist
set allowed [lrange $argv 2 end]

# LIBRARIES
set names {}
foreach lib $lib_files {
  if {[string match *fakeregfile* $lib]} {
    continue
  }
  read_liberty $lib
}
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {[lsearch -exact $allowed $name] < 0} {
    lappend barred $name
  }
}
set_dont_use -quiet $barred

# DESIGN
read_rtl -top eco_patch $patch_file
link_design
set_port_buffer -none

# BUILD
synthesize -goal area -effort high

# RESULTS
write_netlist -noattr $netlist
report_cell_usage
