# ==============================================================================
# tical_power_func_b.toml
# Power of the flat block in func_b
# ==============================================================================

# The sign-off run analyses power in func_a on the workload. func_b takes
# test=stream_sweep_b, which corrects at rate B and then captures and sweeps
# all four records.
include = ["signoff/tical.toml"]

# The window lies inside the four-lane sweep of the run (about 197 to 443 us),
# with the correction active, so that power-up, table writes and captures are
# left out. The run fails when its sweep no longer spans the window
# (PowerFromNs and PowerToNs in tb/tical_tb_runs.sv).
[power]
mode     = "func_b"
workload = "test=stream_sweep_b"
from_ns  = 220000
to_ns    = 420000
