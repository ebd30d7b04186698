include = ["signoff/parkes_ctu.limits.toml", "signoff/parkes_ctu_block.toml", "signoff/parkes_ctu_common.toml"]
design = "design.json"

# MODES
# The layout is built at 1.2 GHz and signed off here at 1.0 GHz as well.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { HOLD_TEST_PINS = "1", CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# OUTLINE OF RELEASE 1.1
# 160.326 x 128.250 um: 56% starting utilization of the netlist frozen for
# release 1.1 at 1.25:1, below the locked bar of release 1.0. Release 1.2
# keeps it, so that either grade drops into the same place.
[[goal]]
figure = "die_area_um2"
max = 20562

# POWER
# Releases 1.4 and 1.5 aim at 15% less controlled power than release 1.3 at each
# grade: power_mw less the fixed register-file figure of the limits, on the
# bench's workload with the locked [power] settings.
[[goal]]
figure = "power_mw"
max = 25.30
