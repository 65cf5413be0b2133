# =============================================================================
# tical_settings.tcl
# Physical flow settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

set threads                 [expr {[info exists ::env(TICAL_THREADS)] ? $::env(TICAL_THREADS) : 8}]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set target_utilization      0.52

# Outline at RTL freeze, from the start utilization above
set frozen_die_height       1312.32
set die_aspect              1.5
set core_margin_x           9.60
set core_margin_y           11.34

set record_master           RM_IHPSG13_1P_512x32_c2_bm_bist
set table_master            RM_IHPSG13_1P_256x16_c2_bm_bist
set record_lane_gap         20.0
set record_min_gap          60.0
set fit_band_height         520.0
set table_gap               60.0
set macro_halo              20.0

# Row N holds lanes 2 and 3, pins south; row M holds lanes 0 and 1, pins north
set record_rows {
  N R0 {2 3}
  M MX {0 1}
}

set pin_layer_horizontal    Metal3
set pin_layer_vertical      Metal2
set pin_size                {0.40 0.40}

# -----------------------------------------------------------------------------
# Tracks and routing
# -----------------------------------------------------------------------------

set track_layers            {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x           0.48
set track_pitch_y           0.42
set signal_layer_min        Metal2
set signal_layer_max        Metal5
set clock_layer_min         Metal4
set clock_layer_max         Metal5
set layer_adjustments {
  Metal2 0.65
  Metal3 0.45
  Metal4 0.15
  Metal5 0.15
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width              0.44
set stripe_tm1_width        2.20
set stripe_tm1_pitch        50.40
set stripe_tm1_offset       12.60
set macro_m5_width          2.00
set macro_m5_pitch          20.00
set macro_m5_offset         5.00
set rail_halo              5.00

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density           0.62
set setup_slack_margin      0.05
set hold_slack_margin       0.10
set max_utilization         80
set sram_pin_buffer         sg13g2_buf_4

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Leaf balance windows on placement and on global-route parasitics, below
# the specification's 0.6 ns skew so that routing and repair keep within it
set cts_skew_window         0.30
set route_skew_window       0.30
set balance_cluster_um      80.0
set clock_slew_limit_slow   0.200

# Cells that keep the clock's rise and fall delays alike, for the clk_core
# duty cycle. A buf_4 driving another small cell delays the rising edge about
# 24 ps more than the falling one at the slow corner, a buf_2 about 3 ps.
set clock_balance_cell      sg13g2_buf_2
set clock_trunk_first_cell  sg13g2_buf_4
set clock_regs_root_cell    sg13g2_buf_4

# Leaf cluster driver of the tree builder, and the cell that delays a whole
# subtree at its root: buf_8 delays rise and fall alike (within 8 ps at the
# slow corner) at a third of the internal power of a buf_16. A subtree is
# delayed when a sink below lies at least the need before its floor and
# every sink below at least the step before the latest sink.
set clock_sink_cell         sg13g2_buf_8
set gate_split_sinks        96
set gate_enable_buffer      sg13g2_buf_4
set output_register_inset  4.0
set output_root_cell        sg13g2_buf_16
set output_branch_step      400.0
# The output registers' gap below the latest other sink at the balance of
# the tree and of global route. On extracted wires the output subtree came
# 0.11 ns earlier and the latest sink 0.05 ns later than at global route
# (run power_third: 0.456 ns there, 0.623 ns of skew at sign-off against
# 0.6 ns), so the gap leaves that room. The delay cell adds about 0.70 ns at
# the slow corner and is taken only for a gap wider than that; smaller gaps
# are closed in buf_2 steps of about 0.1 ns.
set output_gap              0.45
set output_window           0.12
set output_delay_cell       sg13g2_dlygate4sd3_1
set output_delay_step       0.75
set output_step_cell        sg13g2_buf_2
set clock_subtree_cell      sg13g2_buf_8
set clock_subtree_step      0.25
set clock_subtree_need      0.05

# A tree or delay buffer that drives a single buffer within the reach
# takes the small cell
set clock_downsize_cell     sg13g2_buf_2
set clock_downsize_reach_um 30.0

# SRAM clock pins are delayed to within the gap below the latest register,
# and held within the window after that
set sram_clock_cell         sg13g2_buf_2
set sram_clock_gap          0.35
set sram_clock_window       0.40

# -----------------------------------------------------------------------------
# Global route repair
# -----------------------------------------------------------------------------

set route_slew_margin       20
set route_cap_margin        20

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
