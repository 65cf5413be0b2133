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
  logic [23:0] delay_digits [4];

  // Radix-4 Booth digits of an 18-bit value, each as negate, double and single
  function automatic logic [26:0] booth_digits(input logic [17:0] value);
    logic [18:0] extended;
    logic [2:0]  group;
    logic [26:0] digits;
    extended = {value, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      group = extended[2 * digit +: 3];
      digits[3 * digit] = group[1] ^ group[0];
      digits[3 * digit + 1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      digits[3 * digit + 2] = group[2];
    end
    return digits;
  endfunction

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

  // The delay is kept as Booth digits, recoded as the bank loads, so that its
  // multiplier selects come straight from registers behind the gated clock.
  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        delay_digits[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        delay_digits[lane] <= 24'(booth_digits({{2{coef_delay[16 * lane + 15]}}, coef_delay[16 * lane +: 16]}));
      end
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

  logic        [26:0] gain_digits        [4];
  logic        [32:0] gain_product_sum   [4];
  logic        [32:0] gain_product_carry [4];
  logic        [15:0] gain_low           [4];
  logic        [17:0] gain_sum           [4];
  logic        [17:0] gain_carry         [4];
  logic               gain_carry_in      [4];
  logic signed [17:0] gain_rounded       [4];
  logic signed [17:0] gain_value         [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      gain_digits[lane] = booth_digits({2'b00, gain_active[16 * lane +: 16]});
    end
  end

  // The rounding constant 2^14 is added in the multiplier's constant row
  for (genvar lane = 0; lane < 4; lane++) begin : g_gain
    tical_correct_multiply #(
      .MULTIPLICAND_WIDTH (17),
      .DIGITS             (9),
      .PRODUCT_WIDTH      (33),
      .ADDEND             (64'd16384)
    ) u_multiply (
      .multiplicand  (offset_value[lane]),
      .digits        (gain_digits[lane]),
      .product_sum   (gain_product_sum[lane]),
      .product_carry (gain_product_carry[lane])
    );
  end

  // The multiply cycle adds the 15 product bits under the rounding point, and
  // only their carry goes on to the rounding adder.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      gain_low[lane] = {1'b0, gain_product_sum[lane][14:0]} + {1'b0, gain_product_carry[lane][14:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        gain_sum[lane] <= '0;
        gain_carry[lane] <= '0;
        gain_carry_in[lane] <= 1'b0;
        gain_rounded[lane] <= '0;
        gain_value[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        gain_sum[lane] <= gain_product_sum[lane][32:15];
        gain_carry[lane] <= gain_product_carry[lane][32:15];
        gain_carry_in[lane] <= gain_low[lane][15];
        gain_rounded[lane] <= gain_sum[lane] + gain_carry[lane] + 18'(gain_carry_in[lane]);
        gain_value[lane] <= gain_rounded[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Derivative
  // ---------------------------------------------------------------------------

  localparam int TAP_ROWS = 13;

  logic signed [17:0] ahead_current  [4];
  logic signed [24:0] window         [10];
  logic        [24:0] filter_sum     [4];
  logic        [24:0] filter_carry   [4];
  logic        [9:0]  filter_low     [4];
  logic        [2:0]  slope_low      [4];
  logic        [15:0] slope_sum      [4];
  logic        [15:0] slope_carry    [4];
  logic               slope_carry_in [4];
  logic signed [18:0] slope          [4];
  logic signed [17:0] gain_at_slope  [4];

  // The whole window of word n is read in the cycle before its slope, while
  // the gain rounding register already holds word n + 1. Positions 0 to 2
  // hold lanes 1 to 3 of word n - 1, 3 to 6 word n and 7 to 9 lanes 0 to 2
  // of word n + 1.
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      window[index] = 25'(ahead_current[index + 1]);
      window[index + 7] = 25'(gain_rounded[index]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      window[lane + 3] = 25'(gain_value[lane]);
    end
  end

  // 49, -10 and 1 in shifted rows, reduced three rows at a time
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [24:0] row [3 * TAP_ROWS - 4];

      row[0]  = window[lane + 4] <<< 5;
      row[1]  = window[lane + 4] <<< 4;
      row[2]  = window[lane + 4];
      row[3]  = ~(window[lane + 2] <<< 5);
      row[4]  = ~(window[lane + 2] <<< 4);
      row[5]  = ~window[lane + 2];
      row[6]  = ~(window[lane + 5] <<< 3);
      row[7]  = ~(window[lane + 5] <<< 1);
      row[8]  = window[lane + 1] <<< 3;
      row[9]  = window[lane + 1] <<< 1;
      row[10] = window[lane + 6];
      row[11] = ~window[lane];
      // Rounding constant 32 and the +1 of the six inverted rows
      row[12] = 25'd38;

      for (int index = 0; index < TAP_ROWS - 2; index++) begin
        row[TAP_ROWS + 2 * index] = row[3 * index] ^ row[3 * index + 1] ^ row[3 * index + 2];
        row[TAP_ROWS + 2 * index + 1] = ((row[3 * index] & row[3 * index + 1])
                                       | (row[3 * index] & row[3 * index + 2])
                                       | (row[3 * index + 1] & row[3 * index + 2])) << 1;
      end

      filter_sum[lane] = row[3 * TAP_ROWS - 6];
      filter_carry[lane] = row[3 * TAP_ROWS - 5];

      // The low nine bits are added in this cycle. Six of them lie under the
      // rounding point, so three slope bits and the carry into bit 9 are kept,
      // and the slope cycle adds only the upper 16 bits.
      filter_low[lane] = {1'b0, filter_sum[lane][8:0]} + {1'b0, filter_carry[lane][8:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        ahead_current[lane] <= '0;
        slope_sum[lane] <= '0;
        slope_carry[lane] <= '0;
        slope_carry_in[lane] <= 1'b0;
        slope_low[lane] <= '0;
        slope[lane] <= '0;
        gain_at_slope[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        ahead_current[lane] <= gain_value[lane];
        slope_sum[lane] <= filter_sum[lane][24:9];
        slope_carry[lane] <= filter_carry[lane][24:9];
        slope_carry_in[lane] <= filter_low[lane][9];
        slope_low[lane] <= filter_low[lane][8:6];
        slope[lane] <= {slope_sum[lane] + slope_carry[lane] + 16'(slope_carry_in[lane]), slope_low[lane]};
        gain_at_slope[lane] <= ahead_current[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Delay
  // ---------------------------------------------------------------------------

  logic        [33:0] delay_product_sum   [4];
  logic        [33:0] delay_product_carry [4];
  logic        [15:0] delay_low           [4];
  logic        [18:0] delay_sum           [4];
  logic        [18:0] delay_carry         [4];
  logic               delay_carry_in      [4];
  logic signed [18:0] delay_value         [4];
  logic signed [17:0] gain_at_product     [4];
  logic signed [17:0] gain_at_delay       [4];

  // The addend 2^14 rounds the product, and 2^16 adds the sum stage's
  // rounding constant of 2 here. The sum is then a two-operand add, which
  // its carry-select split needs.
  for (genvar lane = 0; lane < 4; lane++) begin : g_delay
    tical_correct_multiply #(
      .MULTIPLICAND_WIDTH (19),
      .DIGITS             (8),
      .PRODUCT_WIDTH      (34),
      .ADDEND             (64'd81920)
    ) u_multiply (
      .multiplicand  (slope[lane]),
      .digits        (delay_digits[lane]),
      .product_sum   (delay_product_sum[lane]),
      .product_carry (delay_product_carry[lane])
    );
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      delay_low[lane] = {1'b0, delay_product_sum[lane][14:0]} + {1'b0, delay_product_carry[lane][14:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        delay_sum[lane] <= '0;
        delay_carry[lane] <= '0;
        delay_carry_in[lane] <= 1'b0;
        delay_value[lane] <= '0;
        gain_at_product[lane] <= '0;
        gain_at_delay[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        delay_sum[lane] <= delay_product_sum[lane][33:15];
        delay_carry[lane] <= delay_product_carry[lane][33:15];
        delay_carry_in[lane] <= delay_low[lane][15];
        delay_value[lane] <= delay_sum[lane] + delay_carry[lane] + 19'(delay_carry_in[lane]);
        gain_at_product[lane] <= gain_at_slope[lane];
        gain_at_delay[lane] <= gain_at_product[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------

  logic signed [19:0] sum_gain    [4];
  logic signed [19:0] sum_delay   [4];
  logic        [10:0] sum_lower   [4];
  logic        [9:0]  sum_upper_0 [4];
  logic        [9:0]  sum_upper_1 [4];
  logic signed [17:0] sum_round   [4];
  logic signed [13:0] sum_value   [4];

  // Carry-select add
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sum_gain[lane] = 20'(gain_at_delay[lane]);
      sum_delay[lane] = 20'(delay_value[lane]);
      sum_lower[lane] = {1'b0, sum_gain[lane][9:0]} + {1'b0, sum_delay[lane][9:0]};
      sum_upper_0[lane] = sum_gain[lane][19:10] + sum_delay[lane][19:10];
      sum_upper_1[lane] = sum_gain[lane][19:10] + sum_delay[lane][19:10] + 10'd1;
      sum_round[lane] = {sum_lower[lane][10] ? sum_upper_1[lane] : sum_upper_0[lane], sum_lower[lane][9:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        sum_value[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!sum_round[lane][17] && sum_round[lane][16:13] != 4'b0000) begin
          sum_value[lane] <= 14'sd8191;
        end else if (sum_round[lane][17] && sum_round[lane][16:13] != 4'b1111) begin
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

  // Busy until the delay stage has taken the marked word
  always_comb begin
    apply_busy = 1'b0;
    for (int stage = STAGE_INPUT; stage <= STAGE_SLOPE; stage++) begin
      apply_busy = apply_busy | stage_apply[stage];
    end
  end

endmodule
