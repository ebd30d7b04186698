include = ["signoff/parkes_ctu_1200.limits.toml", "signoff/parkes_ctu_block.toml"]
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
