# ==============================================================================
# tical.toml
# Sign-off configuration of the block at 125 MHz
# ==============================================================================

include = ["signoff/tical.limits.toml", "signoff/tical.sources.toml", "signoff/tical_shared.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/tical.v"
odb   = "build/flow/final/tical.odb"
gds   = "build/flow/final/tical.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# clk_smp_a at 8.0 ns, and every crossing and asynchronous input bounded to it
[[mode]]
name = "func_a"
sdc  = ["sdc/tical_func_a.sdc"]
vars = { TICAL_PERIOD_A = "8.0", TICAL_MAX_DELAY = "8.0" }

[[mode]]
name = "func_b"
sdc  = ["sdc/tical_func_b.sdc"]
vars = { TICAL_PERIOD_A = "8.0", TICAL_MAX_DELAY = "8.0" }

[[mode]]
name = "shift"
sdc  = ["sdc/tical_shift.sdc"]
vars = { TICAL_PERIOD_A = "8.0", TICAL_MAX_DELAY = "8.0" }

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------

# Counts for the mutant and coverage checks outside a release. The sign-off
# appends +period_ns=8 to every run, so the grade's runs set clk_smp_a with
# +smp_a_ns. It is 200/28 ns to six places, so that the sample clocks keep
# their 200 ns pattern through a run.
[[extra_bench]]
top      = "tical_extra_tb"
files    = ["tests/bench/tical_extra_tb.sv"]
plusargs = ["+test=shift_edge",
            "+test=rate_return", "+test=rate_return +smp_a_ns=7.142857",
            "+test=rate_burst", "+test=rate_burst +smp_a_ns=7.142857",
            "+test=capture_rate", "+test=capture_rate +smp_a_ns=7.142857",
            "+test=capture_reset", "+test=capture_reset +smp_a_ns=7.142857"]
