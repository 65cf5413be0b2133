# ==============================================================================
# tical_power_func_b.toml
# Power of the flat block in func_b
# ==============================================================================

# The sign-off run analyses power in func_a on the workload. No workload run
# sweeps at rate B, so func_b takes the rate B stream run (correction only).
include = ["signoff/tical.toml"]

[power]
mode     = "func_b"
workload = "test=stream_b"
