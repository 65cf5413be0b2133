# =============================================================================
# tical_flow.sdc
# Synthesis and repair constraints, all modes at once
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
# Clock switches
# -----------------------------------------------------------------------------

# The flow times the core tree at its fastest clock. test_mode and scan_en
# stay free, so that scan shift paths are timed at 8 ns and get hold repair.
set_case_analysis 1 [get_pins u_clocks.u_core_switch.u_gate_0/B]
# Only clk_smp_a reaches the core tree
set_case_analysis 0 [get_pins u_clocks.u_core_switch.u_gate_1/B]
# Only clk_smp_a reaches the core tree
set_case_analysis 0 [get_pins u_clocks.u_core_switch.third.u_gate_2/B]

# Only clk_cfg reaches the configuration tree
set_case_analysis 1 [get_pins u_clocks.u_conf_switch.u_gate_0/B]
# Only clk_cfg reaches the configuration tree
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

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# Sample interface
# -----------------------------------------------------------------------------

set adc_ports [get_ports {adc_data[*] adc_ovr[*]}]
set_input_delay -clock clk_smp_a -max 3.6 $adc_ports
set_input_delay -clock clk_smp_a -min 0.0 $adc_ports

set cor_ports [get_ports {cor_data[*] cor_ovr[*] cor_valid}]
set_output_delay -clock clk_smp_a -max 3.6 $cor_ports
set_output_delay -clock clk_smp_a -min 0.0 $cor_ports

# -----------------------------------------------------------------------------
# Register port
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

# Shift runs at clk_smp_a here. Its port budgets leave 1.0 ns outside,
# because the clock insertion of about 2.6 ns already takes a third of the
# 8 ns period, and shift itself runs at 40 ns with 10 ns outside.
set_input_delay  -clock clk_smp_a -max 1.0 [get_ports {scan_in[*]}]
set_input_delay  -clock clk_smp_a -min 0.0 [get_ports {scan_in[*]}]
# The configuration chain starts on the configuration tree, so the scan
# inputs are also timed against clk_cfg for its hold repair
set_input_delay  -clock clk_cfg -max 1.0 -add_delay [get_ports {scan_in[*]}]
set_input_delay  -clock clk_cfg -min 0.0 -add_delay [get_ports {scan_in[*]}]
set_output_delay -clock clk_smp_a -max 1.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_smp_a -min 0.0 [get_ports {scan_out[*]}]

# scan_en gets a delay only so that repair builds a tree for its fanout
# rather than a chain of buffers
set_input_delay  -clock clk_smp_a -max 2.0 [get_ports scan_en]
set_input_delay  -clock clk_smp_a -min 0.0 [get_ports scan_en]
# Every sign-off mode holds scan_en constant, and the tester changes it
# between shift and capture with whole clk_test periods around it, so its
# paths get no hold repair here. Padding its 6,300 scan enable pins against
# the 2.9 ns tree held the tree repair at its first hold round for over
# 20 minutes (run grade_fifth).
set_false_path -hold -from [get_ports scan_en]
# scan_en holds the register port and the corrected samples low in shift
# and stays low in the functional modes, so it never switches while either
# is read. Every sign-off mode holds it constant, and this flow-only path is
# not timed.
set_false_path -from [get_ports scan_en] -to [get_ports {reg_ack reg_rdata[*] reg_irq cor_data[*] cor_ovr[*] cor_valid}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asynchronous. They reach reset synchronizers, and every
# flop through the shift bypass, so they are bounded but not held.
set_max_delay $max_delay -ignore_clock_latency -from [get_ports {rst_cfg_n rst_core_n}]
# Asynchronous assertion has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_cfg_n rst_core_n}]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# The four clocks are asynchronous. Every crossing ends on a two-flop
# synchronizer or on data held until a synchronized qualifier arrives, so it
# is bounded to one core period and its hold check is removed.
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
# Crossings into clk_test, as above
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks {clk_smp_a clk_smp_b clk_cfg}] -to [get_clocks clk_test]
# Unrelated edges, no hold relation
set_false_path -hold -from [get_clocks {clk_smp_a clk_smp_b clk_cfg}] -to [get_clocks clk_test]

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
