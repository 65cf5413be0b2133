# ==============================================================================
# tical_g560.limits.toml
# Sign-off limits of the 560 MS/s grade
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                       # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer        = "Metal5"         # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.143                # longest bound on a crossing or an asynchronous input

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# 140 MHz at rate A: 200/28 ns, so that eight clk_cfg cycles hold whole cycles

# clk_core, where a generated clock is defined on the switch output
[[timing.clock]]
name           = "clk_core"
modes          = ["func_a"]
period_ns      = 7.143
uncertainty_ns = [0.05, 0.25]
optional       = true

[[timing.clock]]
name           = "clk_core"
modes          = ["func_b"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]
optional       = true

[[timing.clock]]
name           = "clk_smp_a"
modes          = ["func_a", "func_b", "shift"]
period_ns      = 7.143
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_smp_b"
modes          = ["func_a", "func_b", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func_a", "func_b", "shift"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_test"
modes          = ["func_a", "func_b", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# sample interface at rate A: the ADC launch and the capture do not scale
[[timing.port]]
name      = "adc_*"
modes     = ["func_a"]
input_ns  = [0.0, 3.6]
against   = "pin"

[[timing.port]]
name      = "cor_*"
modes     = ["func_a"]
output_ns = [0.0, 3.6]
against   = "pin"

# sample interface at rate B
[[timing.port]]
name      = "adc_*"
modes     = ["func_b"]
input_ns  = [0.0, 4.5]
against   = "pin"

[[timing.port]]
name      = "cor_*"
modes     = ["func_b"]
output_ns = [0.0, 4.5]
against   = "pin"

# register port
[[timing.port]]
name      = "reg_*"
modes     = ["func_a", "func_b"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
against   = "pin"

# scan ports, and every port in shift
[[timing.port]]
name      = "*"
modes     = ["func_a", "func_b", "shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# correction latency, equal in both sample-rate modes
[[goal]]
figure = "bench_max_latency_cycles"
max    = 14

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# sweep of all four records, scaled to six multipliers
[[goal]]
figure = "sweep_cycles_at_six_multipliers"
value  = "bench_sweep_cycles * bench_fit_multipliers / 6"
max    = 16500

# outline at RTL freeze: 52% start utilization in a 1.5:1 rectangle gave a
# die of 1,968.48 x 1,312.32 um (2,583,276 um2); the block keeps that slot
[[goal]]
figure = "die_area_um2"
max    = 2583300
