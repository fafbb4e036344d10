include = ["signoff/savu_engine.toml"]

# BIST POWER
# The march test runs every macro at once, which draws more current than functional traffic.
[power]
mode = "bist"
workload = "test=bist"
