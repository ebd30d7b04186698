include = "signoff/$config.toml"
name = "parkes_ctu_folds-$config"

# GRADE
[vars]
config = "parkes_ctu_1200"          # -D config=parkes_ctu for 1.0 GHz

# WORKLOAD
# Every channel learns and every event passes the cuts in the learn run, so
# each event folds and writes its reference back.
[power]
workload = "test=learn"
