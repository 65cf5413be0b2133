# ==============================================================================
# tical_g560.toml
# Sign-off configuration of the block at 140 MHz
# ==============================================================================

include = ["signoff/tical_g560.limits.toml", "signoff/tical.sources.toml", "signoff/tical_shared.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/tical.v"
odb   = "build/flow/final/tical.odb"
gds   = "build/flow/final/tical.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# clk_smp_a at 200/28 ns, and every crossing and asynchronous input bounded to it
[[mode]]
name = "func_a"
sdc  = ["sdc/tical_func_a.sdc"]
vars = { TICAL_PERIOD_A = "7.1429", TICAL_MAX_DELAY = "7.1429" }

[[mode]]
name = "func_b"
sdc  = ["sdc/tical_func_b.sdc"]
vars = { TICAL_PERIOD_A = "7.1429", TICAL_MAX_DELAY = "7.1429" }

[[mode]]
name = "shift"
sdc  = ["sdc/tical_shift.sdc"]
vars = { TICAL_PERIOD_A = "7.1429", TICAL_MAX_DELAY = "7.1429" }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The design description runs clk_smp_a at 8.0 ns for every bench run. The
# workload that gives power at the grade runs it at 200/28 ns, the first
# +period_ns taking precedence over the one that sign-off appends.
[power]
workload = "test=workload +period_ns=7.1429"
