# =============================================================================
# tical_func_a.sdc
# Function mode A, clk_smp_a on the core tree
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

# Functional mode, no test clock and no shift
set_case_analysis 0 [get_ports test_mode]
# Functional mode, scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Core switch passes clk_smp_a
set_case_analysis 1 [get_pins u_clocks.u_core_switch.u_gate_0/B]
# clk_smp_b is held off the core tree
set_case_analysis 0 [get_pins u_clocks.u_core_switch.u_gate_1/B]
# clk_test is held off the core tree
set_case_analysis 0 [get_pins u_clocks.u_core_switch.third.u_gate_2/B]

# Configuration switch passes clk_cfg
set_case_analysis 1 [get_pins u_clocks.u_conf_switch.u_gate_0/B]
# clk_test is held off the configuration tree
set_case_analysis 0 [get_pins u_clocks.u_conf_switch.u_gate_1/B]

# The timer's clock network ignores case analysis, so every core register
# would see all three clocks (check_setup -multiple_clock). The unselected
# inputs are therefore also cut at their gates.
# clk_smp_b input of the core switch, unused in this mode
set_disable_timing -from A -to Y [get_cells u_clocks.u_core_switch.u_gate_1]
# clk_test input of the core switch, unused in this mode
set_disable_timing -from A -to Y [get_cells u_clocks.u_core_switch.third.u_gate_2]
# clk_test input of the configuration switch, unused in this mode
set_disable_timing -from A -to Y [get_cells u_clocks.u_conf_switch.u_gate_1]
# The enables of the selected inputs are held by case analysis, yet the
# timer still gives each gate's output the slew of its enable in the max
# analysis. Their arcs are cut, so that the clock slew is the clock input's.
set_disable_timing -from B -to Y [get_cells {u_clocks.u_core_switch.u_gate_0 u_clocks.u_conf_switch.u_gate_0}]

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Sample interface, pin timing at clk_smp_a
# -----------------------------------------------------------------------------

set adc_ports [get_ports {adc_data[*] adc_ovr[*]}]
set_input_delay -clock clk_smp_a -max 3.6 $adc_ports
set_input_delay -clock clk_smp_a -min 0.0 $adc_ports

set cor_ports [get_ports {cor_data[*] cor_ovr[*] cor_valid}]
set_output_delay -clock clk_smp_a -max 3.6 $cor_ports
set_output_delay -clock clk_smp_a -min 0.0 $cor_ports

# -----------------------------------------------------------------------------
# Register port, pin timing at clk_cfg
# -----------------------------------------------------------------------------

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay -clock clk_cfg -max 10.0 $reg_inputs
set_input_delay -clock clk_cfg -min  0.0 $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay -clock clk_cfg -max 10.0 $reg_outputs
set_output_delay -clock clk_cfg -min  0.0 $reg_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# scan_en is held low here, so scan_in is a static input like the resets.
# It is bounded but not held, and its shift timing is in the shift mode.
set_max_delay $max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Static in this mode, no hold relation
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out is gated low by scan_en, which this mode holds low, so these
# budgets time no path here
set_output_delay -clock clk_test -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_test -min  0.0 [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asynchronous and reach only reset synchronizers here, so
# they are bounded but not held.
set_max_delay $max_delay -ignore_clock_latency -from [get_ports {rst_cfg_n rst_core_n}]
# Asynchronous assertion has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_cfg_n rst_core_n}]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# The four clocks are asynchronous. Every crossing ends on a two-flop
# synchronizer or on data held until a synchronized qualifier arrives, so it
# is bounded to one core period and its hold check is removed. No crossing
# reaches clk_test here, because test_mode holds its switch enables clear.
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks {clk_smp_b clk_cfg clk_test}] -to [get_clocks clk_smp_a]
# Unrelated edges, no hold relation
set_false_path -hold -from [get_clocks {clk_smp_b clk_cfg clk_test}] -to [get_clocks clk_smp_a]
# Crossings into clk_smp_b, as above
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks {clk_smp_a clk_cfg clk_test}] -to [get_clocks clk_smp_b]
# Unrelated edges, no hold relation
set_false_path -hold -from [get_clocks {clk_smp_a clk_cfg clk_test}] -to [get_clocks clk_smp_b]
# Crossings into clk_cfg, as above
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks {clk_smp_a clk_smp_b clk_test}] -to [get_clocks clk_cfg]
# Unrelated edges, no hold relation
set_false_path -hold -from [get_clocks {clk_smp_a clk_smp_b clk_test}] -to [get_clocks clk_cfg]

# -----------------------------------------------------------------------------
# Record SRAM read
# -----------------------------------------------------------------------------

# A record word is read two cycles before its lane's read register loads,
# and no other access reaches that SRAM in between (read_gap and read_load
# assertions in tical_capture).
set_multicycle_path -setup 2 -from [get_pins u_capture.u_record_*.u_sram/A_CLK] -to [get_cells {u_capture.read_bank[*].data[*]*}]
# Hold stays on the launch edge
set_multicycle_path -hold 1 -from [get_pins u_capture.u_record_*.u_sram/A_CLK] -to [get_cells {u_capture.read_bank[*].data[*]*}]

# -----------------------------------------------------------------------------
# Register read data
# -----------------------------------------------------------------------------

# The command register loads two cycles before the read data can load, as
# the decode state lies between them (assertion in tical_regs).
set_multicycle_path -setup 2 -from [get_cells {u_regs.u_cmd.q*}] -to [get_cells {u_regs.u_core_rdata.q*}]
# Hold stays on the launch edge
set_multicycle_path -hold 1 -from [get_cells {u_regs.u_cmd.q*}] -to [get_cells {u_regs.u_core_rdata.q*}]
# The lane words load from the command only in the access state, two cycles
# after it (same assertion), and their clock gates take the same enable
set_multicycle_path -setup 2 -from [get_cells {u_regs.u_cmd.q*}] -to [get_cells {u_regs.g_lane*.u_*.q* u_regs.g_lane*.u_*.u_gate.u_cell}]
# Hold stays on the launch edge
set_multicycle_path -hold 1 -from [get_cells {u_regs.u_cmd.q*}] -to [get_cells {u_regs.g_lane*.u_*.q* u_regs.g_lane*.u_*.u_gate.u_cell}]
