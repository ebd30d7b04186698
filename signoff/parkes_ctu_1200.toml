include = ["signoff/parkes_ctu_1200.limits.toml", "signoff/parkes_ctu_block.toml", "signoff/parkes_ctu_common.toml"]
design = "design_1200.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { HOLD_TEST_PINS = "1", CORE_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833.3" }

# POWER
# Releases 1.4 and 1.5 aim at 15% less controlled power than release 1.3 at each
# grade: power_mw less the fixed register-file figure of the limits, on the
# bench's workload with the locked [power] settings.
[[goal]]
figure = "power_mw"
max = 29.33
