include = ["signoff/parkes_ctu_mac12.limits.toml", "signoff/parkes_ctu_common.toml"]
design = "design_mac12.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { HOLD_TEST_PINS = "1", CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# The derivative is laid out from its own synthesis and has no functional
# ECO stage.
[files]
synth = "build/mac12/1_synth.v"
def = "build/mac12/6_final.def"
gds = "build/mac12/6_final.gds"

# OUTLINE
# 164.376 x 131.490 um: 56% starting utilization of the netlist frozen for
# the derivative, at 1.25:1 (make VARIANT=mac12 outline).
[[goal]]
figure = "die_area_um2"
max = 21614

# ACCESS BENCH
# The 8-lane configurations' access bench without its forced runs, which
# are timed to the 8-lane interval: reference writes after a core reset, and
# scan_en pulses across falling clk_core edges during reference reads.
[[extra_bench]]
top = "parkes_ctu_access_tb"
files = ["tests/benches/parkes_ctu_access_tb.sv"]
inc = ["tb"]
plusargs = ["+test=firstwrite +seed=1 +period_ns=1.0", "+test=glitch +seed=3"]
