include = ["signoff/savu_tf_sync.toml"]

# BIST POWER
# The march test runs all 16 macros at once on the ECO's layout of release 1.3, as the top's BIST-power
# variant does on release 1.1's. The supplies' sources stay those of the ECO's configuration, which are
# the top's.
[power]
mode = "bist"
workload = "test=bist"
