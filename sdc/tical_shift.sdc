# =============================================================================
# tical_shift.sdc
# Scan shift, clk_test on both trees
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The period of clk_smp_a and the bound on every crossing and asynchronous
# input follow the grade: 8.0 ns at 125 MHz, 7.1429 ns (200/28) at 140 MHz.
# Both come from the environment, so that one pair of values serves every mode.
set period_a  $::env(TICAL_PERIOD_A)
set max_delay $::env(TICAL_MAX_DELAY)

create_clock -name clk_smp_a -period $period_a [get_ports clk_smp_a]
create_clock -name clk_smp_b -period 10.0 [get_ports clk_smp_b]
create_clock -name clk_cfg   -period 25.0 [get_ports clk_cfg]
create_clock -name clk_test  -period 40.0 [get_ports clk_test]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_smp_a clk_cfg clk_test}]
set_clock_uncertainty -setup 0.30 [get_clocks clk_smp_b]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode, the test clock drives both trees
set_case_analysis 1 [get_ports test_mode]
# Shift, scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

# clk_smp_a is held off the core tree
set_case_analysis 0 [get_pins u_clocks.u_core_switch.u_gate_0/B]
# clk_smp_b is held off the core tree
set_case_analysis 0 [get_pins u_clocks.u_core_switch.u_gate_1/B]
# Core switch passes clk_test
set_case_analysis 1 [get_pins u_clocks.u_core_switch.third.u_gate_2/B]

# clk_cfg is held off the configuration tree
set_case_analysis 0 [get_pins u_clocks.u_conf_switch.u_gate_0/B]
# Configuration switch passes clk_test
set_case_analysis 1 [get_pins u_clocks.u_conf_switch.u_gate_1/B]

# The timer's clock network ignores case analysis, so every core register
# would see all three clocks (check_setup -multiple_clock). The unselected
# inputs are therefore also cut at their gates.
# clk_smp_a input of the core switch, unused in this mode
set_disable_timing -from A -to Y [get_cells u_clocks.u_core_switch.u_gate_0]
# clk_smp_b input of the core switch, unused in this mode
set_disable_timing -from A -to Y [get_cells u_clocks.u_core_switch.u_gate_1]
# clk_cfg input of the configuration switch, unused in this mode
set_disable_timing -from A -to Y [get_cells u_clocks.u_conf_switch.u_gate_0]
# The enables of the selected inputs are held by case analysis, yet the
# timer still gives each gate's output the slew of its enable in the max
# analysis. Their arcs are cut, so that the clock slew is the clock input's.
set_disable_timing -from B -to Y [get_cells {u_clocks.u_core_switch.third.u_gate_2 u_clocks.u_conf_switch.u_gate_1}]

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Ports, pin timing at clk_test
# -----------------------------------------------------------------------------

set test_inputs [get_ports {adc_data[*] adc_ovr[*] reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set_input_delay -clock clk_test -max 10.0 $test_inputs
set_input_delay -clock clk_test -min  0.0 $test_inputs

set test_outputs [get_ports {cor_data[*] cor_ovr[*] cor_valid reg_ack reg_rdata[*] reg_irq scan_out[*]}]
set_output_delay -clock clk_test -max 10.0 $test_outputs
set_output_delay -clock clk_test -min  0.0 $test_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asynchronous. Through the shift bypass they reach every
# flop while all clocks are stopped, so they are bounded but not held.
set_max_delay $max_delay -ignore_clock_latency -from [get_ports {rst_cfg_n rst_core_n}]
# Asynchronous assertion has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_cfg_n rst_core_n}]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# Both trees run on clk_test, and test_mode holds the enables of the other
# clocks clear, so no path crosses between clocks in this mode.
