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

# ACCESS BENCH
# AHB writes to an enabled channel's reference in the first hclk cycles after
# a core reset, with rst_core_n alone or inside hresetn, after a read or an
# APPLY write, reads that reach the 32-cycle rule at the end of a fold at
# both grades, and scan_en pulses across falling clk_core edges during
# reference reads. Its forced runs are timed to the 8-lane interval, so it is
# run by the 8-lane configurations only.
[[extra_bench]]
top = "parkes_ctu_access_tb"
files = ["tests/benches/parkes_ctu_access_tb.sv"]
inc = ["tb"]
plusargs = ["+test=firstwrite +seed=1 +period_ns=1.0", "+test=firstwrite +seed=2 +period_ns=0.8333", "+test=forced +seed=1 +period_ns=1.0", "+test=forced +seed=5 +period_ns=0.8333", "+test=glitch +seed=3"]
