# The released layout is the ECO stage's on the base layout. equiv judges it
# against the base's synthesized netlist with the patches of eco/, and rtl
# against the patched RTL. With no patch in eco/ the layout, the netlist and
# the RTL are those of the base.
[files]
synth = "build/eco/1_synth_patched.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# HAND-OFF VIEWS
# views/ holds what chip integration reads, copied from build/views by make
# handoff. GDS, netlist and SPEF stay build results.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"
