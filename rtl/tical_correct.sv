// =============================================================================
// tical_correct.sv
// Four-lane offset, gain and skew correction
// =============================================================================

module tical_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [47:0] adc_data,
  input  logic [3:0]  adc_ovr,
  input  logic        correct_enable,
  input  logic [63:0] coef_offset,
  input  logic [63:0] coef_gain,
  input  logic [63:0] coef_delay,
  input  logic        coef_apply,
  output logic        apply_busy,
  output logic        correct_busy,
  output logic [47:0] raw_data,
  output logic [3:0]  raw_ovr,
  output logic [55:0] cor_data,
  output logic [3:0]  cor_ovr,
  output logic        cor_valid
);

  // ---------------------------------------------------------------------------
  // Pipeline stages
  // ---------------------------------------------------------------------------

  localparam int STAGE_INPUT  = 0;
  localparam int STAGE_OFFSET = 1;
  localparam int STAGE_AHEAD  = 5;
  localparam int STAGE_SLOPE  = 6;
  localparam int STAGE_SUM    = 9;

  logic [3:0] stage_ovr   [STAGE_OFFSET:STAGE_SUM];
  logic       stage_valid [STAGE_INPUT:STAGE_SUM];
  logic       stage_apply [STAGE_INPUT:STAGE_SLOPE];

  // ---------------------------------------------------------------------------
  // Active coefficients
  // ---------------------------------------------------------------------------

  logic        offset_clk;
  logic        gain_clk;
  logic        delay_clk;
  logic [63:0] offset_active;
  logic [63:0] gain_active;
  logic [63:0] delay_active;

  // Each bank loads as the apply marker enters the register that its stage reads
  tical_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (coef_apply),
    .scan_enable (scan_enable),
    .gated_clk   (offset_clk)
  );

  tical_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (stage_apply[STAGE_INPUT]),
    .scan_enable (scan_enable),
    .gated_clk   (gain_clk)
  );

  tical_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (stage_apply[STAGE_AHEAD]),
    .scan_enable (scan_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_active <= '0;
    end else begin
      offset_active <= coef_offset;
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_active <= {4{16'h8000}};
    end else begin
      gain_active <= coef_gain;
    end
  end

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_active <= '0;
    end else begin
      delay_active <= coef_delay;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register and sideband
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_data <= '0;
      raw_ovr <= '0;
      for (int stage = STAGE_INPUT; stage <= STAGE_SUM; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      for (int stage = STAGE_INPUT; stage <= STAGE_SLOPE; stage++) begin
        stage_apply[stage] <= 1'b0;
      end
      for (int stage = STAGE_OFFSET; stage <= STAGE_SUM; stage++) begin
        stage_ovr[stage] <= '0;
      end
    end else begin
      raw_data <= adc_data;
      raw_ovr <= adc_ovr;
      stage_valid[STAGE_INPUT] <= correct_enable;
      stage_apply[STAGE_INPUT] <= coef_apply;
      stage_ovr[STAGE_OFFSET] <= raw_ovr;
      for (int stage = STAGE_OFFSET; stage <= STAGE_SUM; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
      for (int stage = STAGE_OFFSET; stage <= STAGE_SLOPE; stage++) begin
        stage_apply[stage] <= stage_apply[stage - 1];
      end
      for (int stage = STAGE_OFFSET + 1; stage <= STAGE_SUM; stage++) begin
        stage_ovr[stage] <= stage_ovr[stage - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offset
  // ---------------------------------------------------------------------------

  logic signed [16:0] offset_value [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        offset_value[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        offset_value[lane] <= $signed({raw_data[12 * lane + 11], raw_data[12 * lane +: 12], 4'b0000})
                            - $signed({offset_active[16 * lane + 15], offset_active[16 * lane +: 16]});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gain
  // ---------------------------------------------------------------------------

  logic signed [25:0] gain_low_full  [4];
  logic signed [25:0] gain_high_full [4];
  logic signed [24:0] gain_low       [4];
  logic signed [24:0] gain_high      [4];
  logic signed [32:0] gain_sum_full  [4];
  logic signed [18:0] gain_sum       [4];
  logic signed [18:0] gain_round     [4];
  logic signed [17:0] gain_value     [4];

  // The unsigned gain is split into two bytes, each zero-extended to 9 bits
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      gain_low_full[lane] = 26'(offset_value[lane]) * 26'($signed({1'b0, gain_active[16 * lane +: 8]}));
      gain_high_full[lane] = 26'(offset_value[lane]) * 26'($signed({1'b0, gain_active[16 * lane + 8 +: 8]}));
      gain_sum_full[lane] = 33'(gain_low[lane]) + (33'(gain_high[lane]) <<< 8);
      gain_round[lane] = gain_sum[lane] + 19'sd1;
    end
  end

  // Product bits below 14 cannot carry into the rounding, so only bits 32:14 are kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        gain_low[lane] <= '0;
        gain_high[lane] <= '0;
        gain_sum[lane] <= '0;
        gain_value[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        gain_low[lane] <= gain_low_full[lane][24:0];
        gain_high[lane] <= gain_high_full[lane][24:0];
        gain_sum[lane] <= gain_sum_full[lane][32:14];
        gain_value[lane] <= gain_round[lane][18:1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Derivative
  // ---------------------------------------------------------------------------

  logic signed [17:0] ahead_current  [4];
  logic signed [17:0] ahead_previous [1:3];
  logic signed [17:0] window         [1:10];
  logic signed [24:0] tap_near       [4];
  logic signed [24:0] tap_middle     [4];
  logic signed [24:0] tap_far        [4];
  logic signed [24:0] slope_sum      [4];
  logic signed [18:0] slope          [4];
  logic signed [17:0] gain_at_slope    [4];

  // Window positions 1 to 3 are the previous word, 4 to 7 this word and 8 to 10 the next
  always_comb begin
    for (int lane = 1; lane < 4; lane++) begin
      window[lane] = ahead_previous[lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      window[lane + 4] = ahead_current[lane];
    end
    for (int lane = 0; lane < 3; lane++) begin
      window[lane + 8] = gain_value[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      tap_near[lane] = 25'(window[lane + 5]) - 25'(window[lane + 3]);
      tap_middle[lane] = 25'(window[lane + 6]) - 25'(window[lane + 2]);
      tap_far[lane] = 25'(window[lane + 7]) - 25'(window[lane + 1]);
      slope_sum[lane] = (tap_near[lane] <<< 5) + (tap_near[lane] <<< 4) + tap_near[lane]
                      - (tap_middle[lane] <<< 3) - (tap_middle[lane] <<< 1)
                      + tap_far[lane]
                      + 25'sd32;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        ahead_current[lane] <= '0;
        slope[lane] <= '0;
        gain_at_slope[lane] <= '0;
      end
      for (int lane = 1; lane < 4; lane++) begin
        ahead_previous[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        ahead_current[lane] <= gain_value[lane];
        slope[lane] <= slope_sum[lane][24:6];
        gain_at_slope[lane] <= ahead_current[lane];
      end
      for (int lane = 1; lane < 4; lane++) begin
        ahead_previous[lane] <= ahead_current[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Delay
  // ---------------------------------------------------------------------------

  logic signed [27:0] delay_low_full  [4];
  logic signed [26:0] delay_high_full [4];
  logic signed [26:0] delay_low       [4];
  logic signed [26:0] delay_high      [4];
  logic signed [33:0] delay_sum_full  [4];
  logic signed [18:0] delay_value           [4];
  logic signed [17:0] gain_at_product   [4];
  logic signed [17:0] gain_at_delay     [4];

  // The low byte of the delay is unsigned and the high byte carries the sign
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      delay_low_full[lane] = 28'(slope[lane]) * 28'($signed({1'b0, delay_active[16 * lane +: 8]}));
      delay_high_full[lane] = 27'(slope[lane]) * 27'($signed(delay_active[16 * lane + 8 +: 8]));
      delay_sum_full[lane] = 34'(delay_low[lane]) + (34'(delay_high[lane]) <<< 8) + 34'sd16384;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        delay_low[lane] <= '0;
        delay_high[lane] <= '0;
        delay_value[lane] <= '0;
        gain_at_product[lane] <= '0;
        gain_at_delay[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        delay_low[lane] <= delay_low_full[lane][26:0];
        delay_high[lane] <= delay_high_full[lane];
        delay_value[lane] <= delay_sum_full[lane][33:15];
        gain_at_product[lane] <= gain_at_slope[lane];
        gain_at_delay[lane] <= gain_at_product[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------

  logic signed [19:0] sum_full  [4];
  logic signed [17:0] sum_round [4];
  logic signed [13:0] sum_value [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sum_full[lane] = 20'(gain_at_delay[lane]) + 20'(delay_value[lane]) + 20'sd2;
      sum_round[lane] = sum_full[lane][19:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        sum_value[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (sum_round[lane] > 18'sd8191) begin
          sum_value[lane] <= 14'sd8191;
        end else if (sum_round[lane] < -18'sd8192) begin
          sum_value[lane] <= -14'sd8192;
        end else begin
          sum_value[lane] <= sum_round[lane][13:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_data <= '0;
      cor_ovr <= '0;
      cor_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        cor_data[14 * lane +: 14] <= stage_valid[STAGE_SUM] ? sum_value[lane] : 14'd0;
      end
      cor_ovr <= stage_valid[STAGE_SUM] ? stage_ovr[STAGE_SUM] : 4'd0;
      cor_valid <= stage_valid[STAGE_SUM];
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_comb begin
    correct_busy = correct_enable | cor_valid;
    for (int stage = STAGE_INPUT; stage <= STAGE_SUM; stage++) begin
      correct_busy = correct_busy | stage_valid[stage];
    end
  end

  // The delay bank is the last to load, and its stage reads it while the marker is in the slope register
  always_comb begin
    apply_busy = 1'b0;
    for (int stage = STAGE_INPUT; stage <= STAGE_SLOPE; stage++) begin
      apply_busy = apply_busy | stage_apply[stage];
    end
  end

endmodule
