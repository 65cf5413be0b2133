// =============================================================================
// tical.sv
// Calibration engine top level
// =============================================================================

module tical (
  // sample clocks and converter lanes
  input  logic        clk_smp_a,
  input  logic        clk_smp_b,
  input  logic [47:0] adc_data,
  input  logic [3:0]  adc_ovr,
  output logic [55:0] cor_data,
  output logic [3:0]  cor_ovr,
  output logic        cor_valid,

  // configuration clock, resets and register port
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // test
  input  logic        clk_test,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clock trees and resets
  // ---------------------------------------------------------------------------

  logic clk_core;
  logic clk_conf;
  logic rst_core_sync_n;
  logic rst_conf_sync_n;
  logic rst_port_sync_n;

  logic rate_select_cfg;
  logic correct_enable_cfg;
  logic rate_hold;
  logic rate_active;
  logic rate_pending;
  logic correct_enable;
  logic clock_ready;
  logic scan_exit_core;
  logic scan_exit_conf;

  logic correct_busy;
  logic capture_busy;

  // The rate register holds from the cycle in which a CAPTURE is accepted
  assign rate_hold = correct_busy | capture_start | capture_busy;

  tical_clocks u_clocks (
    .clk_smp_a          (clk_smp_a),
    .clk_smp_b          (clk_smp_b),
    .clk_cfg            (clk_cfg),
    .clk_test           (clk_test),
    .test_mode          (test_mode),
    .scan_enable        (scan_en),
    .rst_core_n         (rst_core_n),
    .rst_cfg_n          (rst_cfg_n),
    .rate_select_cfg    (rate_select_cfg),
    .correct_enable_cfg (correct_enable_cfg),
    .rate_hold          (rate_hold),
    .clk_core           (clk_core),
    .clk_conf           (clk_conf),
    .rst_core_sync_n    (rst_core_sync_n),
    .rst_conf_sync_n    (rst_conf_sync_n),
    .rst_port_sync_n    (rst_port_sync_n),
    .rate_active        (rate_active),
    .rate_pending       (rate_pending),
    .correct_enable     (correct_enable),
    .clock_ready        (clock_ready),
    .scan_exit_core     (scan_exit_core),
    .scan_exit_conf     (scan_exit_conf)
  );

  // ---------------------------------------------------------------------------
  // Correction path
  // ---------------------------------------------------------------------------

  logic [63:0] coef_offset;
  logic [63:0] coef_gain;
  logic [63:0] coef_delay;
  logic        coef_apply;
  logic        apply_busy;
  logic [47:0] raw_data;
  logic [3:0]  raw_ovr;
  logic [55:0] cor_data_reg;
  logic [3:0]  cor_ovr_reg;
  logic        cor_valid_reg;

  tical_correct u_correct (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_enable    (scan_en),
    .adc_data       (adc_data),
    .adc_ovr        (adc_ovr),
    .correct_enable (correct_enable),
    .coef_offset    (coef_offset),
    .coef_gain      (coef_gain),
    .coef_delay     (coef_delay),
    .coef_apply     (coef_apply),
    .apply_busy     (apply_busy),
    .correct_busy   (correct_busy),
    .raw_data       (raw_data),
    .raw_ovr        (raw_ovr),
    .cor_data       (cor_data_reg),
    .cor_ovr        (cor_ovr_reg),
    .cor_valid      (cor_valid_reg)
  );

  // The output register shifts as part of a scan chain, so the corrected
  // word is held low while scan_en is high, as scan_out is while it is low.
  assign cor_data  = cor_data_reg & {56{~scan_en}};
  assign cor_ovr   = cor_ovr_reg & {4{~scan_en}};
  assign cor_valid = cor_valid_reg & ~scan_en;

  // ---------------------------------------------------------------------------
  // Capture unit and record memories
  // ---------------------------------------------------------------------------

  logic        capture_start;
  logic        capture_done;
  logic [31:0] capture_timestamp;

  logic        fit_read;
  logic [1:0]  fit_read_lane;
  logic [9:0]  fit_read_word;
  logic [31:0] fit_read_data;

  logic        host_record_read;
  logic [1:0]  host_record_lane;
  logic [9:0]  host_record_word;
  logic [31:0] host_record_data;
  logic        host_record_valid;

  tical_capture u_capture (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_enable       (scan_en),
    .raw_data          (raw_data),
    .raw_ovr           (raw_ovr),
    .capture_start     (capture_start),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .capture_timestamp (capture_timestamp),
    .fit_read          (fit_read),
    .fit_read_lane     (fit_read_lane),
    .fit_read_word     (fit_read_word),
    .fit_read_data     (fit_read_data),
    .host_read         (host_record_read),
    .host_read_lane    (host_record_lane),
    .host_read_word    (host_record_word),
    .host_read_data    (host_record_data),
    .host_read_valid   (host_record_valid)
  );

  // ---------------------------------------------------------------------------
  // Fit engine and phase tables
  // ---------------------------------------------------------------------------

  logic        sweep_start;
  logic [3:0]  sweep_lanes;
  logic        sweep_busy;
  logic        sweep_done;
  logic        sums_clear;
  logic [31:0] theta0;
  logic [31:0] omega;
  logic [63:0] estimate_a;
  logic [63:0] estimate_b;
  logic [63:0] estimate_c;

  logic        host_table_access;
  logic        host_table_write;
  logic        host_table_select;
  logic [7:0]  host_table_index;
  logic [15:0] host_table_wdata;
  logic [15:0] host_table_rdata;
  logic        host_table_ready;

  logic [1:0]  sum_lane;
  logic [3:0]  sum_index;
  logic [39:0] sum_data;
  logic        sum_command_load;

  // Four multipliers came nearest the cell estimate at the first synthesis
  tical_fit #(
    .FIT_MULTIPLIERS (4)
  ) u_fit (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_enable      (scan_en),
    .scan_exit        (scan_exit_core),
    .sweep_start      (sweep_start),
    .sweep_lanes      (sweep_lanes),
    .sweep_busy       (sweep_busy),
    .sweep_done       (sweep_done),
    .sums_clear       (sums_clear),
    .theta0           (theta0),
    .omega            (omega),
    .estimate_a       (estimate_a),
    .estimate_b       (estimate_b),
    .estimate_c       (estimate_c),
    .record_read      (fit_read),
    .record_lane      (fit_read_lane),
    .record_word      (fit_read_word),
    .record_data      (fit_read_data),
    .table_access     (host_table_access),
    .table_write      (host_table_write),
    .table_select     (host_table_select),
    .table_index      (host_table_index),
    .table_wdata      (host_table_wdata),
    .table_rdata      (host_table_rdata),
    .table_ready      (host_table_ready),
    .sum_lane         (sum_lane),
    .sum_index        (sum_index),
    .sum_command_load (sum_command_load),
    .sum_data         (sum_data)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  tical_regs u_regs (
    .clk_conf           (clk_conf),
    .rst_conf_n         (rst_conf_sync_n),
    .rst_port_n         (rst_port_sync_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_irq            (reg_irq),
    .rate_select_cfg    (rate_select_cfg),
    .correct_enable_cfg (correct_enable_cfg),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_enable        (scan_en),
    .scan_exit_core     (scan_exit_core),
    .scan_exit_conf     (scan_exit_conf),
    .rate_active        (rate_active),
    .rate_pending       (rate_pending),
    .correct_enable     (correct_enable),
    .clock_ready        (clock_ready),
    .coef_offset        (coef_offset),
    .coef_gain          (coef_gain),
    .coef_delay         (coef_delay),
    .coef_apply         (coef_apply),
    .apply_busy         (apply_busy),
    .word_ovr           (cor_ovr_reg),
    .capture_start      (capture_start),
    .capture_busy       (capture_busy),
    .capture_done       (capture_done),
    .capture_timestamp  (capture_timestamp),
    .sweep_start        (sweep_start),
    .sweep_lanes        (sweep_lanes),
    .sweep_busy         (sweep_busy),
    .sweep_done         (sweep_done),
    .sums_clear         (sums_clear),
    .theta0             (theta0),
    .omega              (omega),
    .estimate_a         (estimate_a),
    .estimate_b         (estimate_b),
    .estimate_c         (estimate_c),
    .record_read        (host_record_read),
    .record_lane        (host_record_lane),
    .record_word        (host_record_word),
    .record_data        (host_record_data),
    .record_valid       (host_record_valid),
    .table_access       (host_table_access),
    .table_write        (host_table_write),
    .table_select       (host_table_select),
    .table_index        (host_table_index),
    .table_wdata        (host_table_wdata),
    .table_rdata        (host_table_rdata),
    .table_ready        (host_table_ready),
    .sum_lane           (sum_lane),
    .sum_index          (sum_index),
    .command_load       (sum_command_load),
    .sum_data           (sum_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement, which rewires these outputs.
  assign scan_out = '0;

endmodule
