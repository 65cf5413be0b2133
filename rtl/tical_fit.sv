// =============================================================================
// tical_fit.sv
// Fit engine: NCO, sine model and sum banks
// =============================================================================

module tical_fit #(
  parameter int FIT_MULTIPLIERS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        scan_exit,

  input  logic        sweep_start,
  input  logic [3:0]  sweep_lanes,
  output logic        sweep_busy,
  output logic        sweep_done,
  input  logic        sums_clear,
  input  logic [31:0] theta0,
  input  logic [31:0] omega,
  input  logic [63:0] estimate_a,
  input  logic [63:0] estimate_b,
  input  logic [63:0] estimate_c,

  output logic        record_read,
  output logic [1:0]  record_lane,
  output logic [9:0]  record_word,
  input  logic [31:0] record_data,

  input  logic        table_access,
  input  logic        table_write,
  input  logic        table_select,
  input  logic [7:0]  table_index,
  input  logic [15:0] table_wdata,
  output logic [15:0] table_rdata,
  output logic        table_ready,

  input  logic [1:0]  sum_lane,
  input  logic [3:0]  sum_index,
  input  logic        sum_command_load,
  output logic [39:0] sum_data
);

  localparam int          SAMPLE_CYCLES = (FIT_MULTIPLIERS == 4) ? 3 : 2;
  localparam int          LAST_ADD      = (FIT_MULTIPLIERS == 4) ? 16 : 13;
  localparam logic [31:0] DITHER_SEED   = 32'h2545F491;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ===========================================================================
  // Sample timing
  // ===========================================================================

  // stage_valid[d] is high d cycles after the NCO has issued a sample. Stage d
  // registers load on stage_valid[d-1] and hold until the next sample, for
  // SAMPLE_CYCLES cycles.
  logic [LAST_ADD:0] stage_valid;
  logic              sweep_launch;
  logic              nco_load;
  logic              nco_clock;
  logic              pipeline_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= scan_exit ? '0 : {stage_valid[LAST_ADD-1:0], nco_load};
    end
  end

  // ===========================================================================
  // Sweep control
  // ===========================================================================

  // Busy ends with the add of the last sample's group 3 terms
  assign pipeline_active = sweep_start | sweep_launch | (|stage_valid[LAST_ADD-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      sweep_busy <= pipeline_active;
      sweep_done <= sweep_busy & ~pipeline_active;
    end
  end

  // ===========================================================================
  // NCO and dither
  // ===========================================================================

  logic [31:0] phase;
  logic [31:0] dither;
  logic [1:0]  lane;
  logic [10:0] index;
  logic [3:0]  lanes_left;
  logic        lane_end;
  logic        lane_start;
  logic [1:0]  next_lane;
  logic [31:0] lane_phase;

  // The upper half of the phase step is formed for both carries and then
  // selected. The parts are kept, because synthesis otherwise merges them
  // back into one adder that ripples through all 32 bits.
  (* keep *) logic [16:0] advance_low;
  (* keep *) logic [15:0] advance_high_0;
  (* keep *) logic [15:0] advance_high_1;

  // The first lane starts the cycle after SWEEP, from the mask that SWEEP has
  // loaded into lanes_left, so that sweep_start does not reach the phase adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_launch <= 1'b0;
    end else begin
      sweep_launch <= sweep_start & ~scan_exit;
    end
  end

  assign lane_end   = (index == 11'd2047);
  assign lane_start = sweep_launch | lane_end;
  assign nco_load   = sweep_launch | (stage_valid[SAMPLE_CYCLES-1] & ~(lane_end & (lanes_left == 4'd0)));

  always_comb begin
    if (lanes_left[0]) begin
      next_lane = 2'd0;
    end else if (lanes_left[1]) begin
      next_lane = 2'd1;
    end else if (lanes_left[2]) begin
      next_lane = 2'd2;
    end else begin
      next_lane = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_left <= '0;
    end else if (sweep_start) begin
      lanes_left <= sweep_lanes;
    end else if (nco_load & lane_start) begin
      lanes_left <= lanes_left & ~(4'd1 << next_lane);
    end
  end

  // Phase of sample 0 of a lane, THETA0 + OMEGA * (k - 4096)
  assign lane_phase = theta0
                    - {omega[19:0], 12'd0}
                    + (next_lane[1] ? {omega[30:0], 1'b0} : 32'd0)
                    + (next_lane[0] ? omega : 32'd0);

  assign advance_low    = {1'b0, phase[15:0]} + {1'b0, omega[13:0], 2'd0};
  assign advance_high_0 = phase[31:16] + omega[29:14];
  assign advance_high_1 = phase[31:16] + omega[29:14] + 16'd1;

  tical_clock_gate u_gate_nco (
    .clk         (clk),
    .enable      (nco_load),
    .scan_enable (scan_enable),
    .gated_clk   (nco_clock)
  );

  always_ff @(posedge nco_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase  <= '0;
      dither <= '0;
      lane   <= '0;
      index  <= '0;
    end else begin
      if (lane_start) begin
        phase <= lane_phase;
        lane  <= next_lane;
        index <= '0;
      end else begin
        phase <= {advance_low[16] ? advance_high_1 : advance_high_0, advance_low[15:0]};
        index <= index + 11'd1;
      end
      dither <= xorshift(lane_start ? DITHER_SEED : dither);
    end
  end

  // ===========================================================================
  // Record reads
  // ===========================================================================

  // One word serves an even sample and the odd one after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_read <= 1'b0;
      record_lane <= '0;
      record_word <= '0;
    end else begin
      record_read <= stage_valid[0] & ~index[0];
      if (stage_valid[0] & ~index[0]) begin
        record_lane <= lane;
        record_word <= index[10:1];
      end
    end
  end

  // ===========================================================================
  // Phase tables
  // ===========================================================================

  logic [9:0]  address_single;
  logic [9:0]  address_double;
  logic [9:0]  table_address;
  logic [1:0]  quadrant_delay;
  logic [1:0]  quadrant;

  logic        host_clock;
  logic        host_pending;
  logic        host_wait;
  logic        wait_select;
  logic        ready_select;
  logic        host_write;
  logic        host_select;
  logic [7:0]  host_index;
  logic [15:0] host_wdata;

  logic        sweep_read;
  logic        sine_enable;
  logic        cosine_enable;
  logic [7:0]  sram_address;
  logic [15:0] sine_rdata;
  logic [15:0] cosine_rdata;
  logic [15:0] sine_data;
  logic [15:0] cosine_data;

  // Addresses at theta and at 2 theta, one per cycle
  assign address_single = 10'((phase + {10'd0, dither[21:0]}) >> 22);
  assign address_double = 10'(({phase[30:0], 1'b0} + {10'd0, dither[31:10]}) >> 22);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_address  <= '0;
      quadrant_delay <= '0;
      quadrant       <= '0;
    end else begin
      table_address  <= stage_valid[0] ? address_single : address_double;
      quadrant_delay <= table_address[9:8];
      quadrant       <= quadrant_delay;
    end
  end

  // Host request
  tical_clock_gate u_gate_host (
    .clk         (clk),
    .enable      (table_access),
    .scan_enable (scan_enable),
    .gated_clk   (host_clock)
  );

  always_ff @(posedge host_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_write  <= 1'b0;
      host_select <= 1'b0;
      host_index  <= '0;
      host_wdata  <= '0;
    end else begin
      host_write  <= table_write;
      host_select <= table_select;
      host_index  <= table_index;
      host_wdata  <= table_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_wait    <= 1'b0;
      wait_select  <= 1'b0;
      table_ready  <= 1'b0;
      ready_select <= 1'b0;
    end else begin
      host_pending <= table_access;
      host_wait    <= host_pending;
      wait_select  <= host_select;
      table_ready  <= host_wait;
      ready_select <= wait_select;
    end
  end

  // Memories
  assign sweep_read    = stage_valid[1] | stage_valid[2];
  assign sine_enable   = sweep_read | (host_pending & ~host_select);
  assign cosine_enable = sweep_read | (host_pending & host_select);
  assign sram_address  = host_pending ? host_index : table_address[7:0];

  tical_sram_table u_table_sin (
    .clk     (clk),
    .enable  (sine_enable),
    .write   (host_pending & host_write),
    .address (sram_address),
    .wdata   (host_wdata),
    .rdata   (sine_rdata)
  );

  tical_sram_table u_table_cos (
    .clk     (clk),
    .enable  (cosine_enable),
    .write   (host_pending & host_write),
    .address (sram_address),
    .wdata   (host_wdata),
    .rdata   (cosine_rdata)
  );

  // Read data registers, shared by the sweep and the host
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_data   <= '0;
      cosine_data <= '0;
    end else begin
      sine_data   <= sine_rdata;
      cosine_data <= cosine_rdata;
    end
  end

  // The select follows its access, so back-to-back reads return the right table
  assign table_rdata = ready_select ? cosine_data : sine_data;

  // ===========================================================================
  // Quadrant fold
  // ===========================================================================

  logic signed [16:0] table_sine;
  logic signed [16:0] table_cosine;
  logic signed [16:0] fold_cos;
  logic signed [16:0] fold_sin;
  logic signed [16:0] cos_entry;
  logic signed [16:0] sin_entry;
  logic               cos_negate;
  logic               sin_negate;

  assign table_sine   = $signed({sine_data[15], sine_data});
  assign table_cosine = $signed({cosine_data[15], cosine_data});

  always_comb begin
    case (quadrant)
      2'd0: begin
        fold_cos = table_cosine;
        fold_sin = table_sine;
      end
      2'd1: begin
        fold_cos = -table_sine;
        fold_sin = table_cosine;
      end
      2'd2: begin
        fold_cos = -table_cosine;
        fold_sin = -table_sine;
      end
      default: begin
        fold_cos = table_sine;
        fold_sin = -table_cosine;
      end
    endcase
  end

  // ===========================================================================
  // Front stages
  // ===========================================================================

  logic               clock_stage_2;
  logic               clock_stage_4;
  logic               clock_stage_5;

  logic [1:0]         lane_2;
  logic [10:0]        index_2;

  logic signed [16:0] cos_4;
  logic signed [16:0] sin_4;
  logic [1:0]         lane_4;
  logic [10:0]        index_4;

  logic [16:0]        square_cos_5;
  logic [16:0]        square_sin_5;
  logic signed [15:0] cos_sin_5;
  logic signed [11:0] sample_5;
  logic               overrange_5;
  logic [12:0]        record_sample;
  logic [17:0]        square_cos_sum;
  logic [17:0]        square_sin_sum;
  logic [16:0]        cos_sin_sum;

  assign record_sample = index_4[0] ? record_data[28:16] : record_data[12:0];

  // Stage 2: sample tag
  tical_clock_gate u_gate_stage_2 (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .scan_enable (scan_enable),
    .gated_clk   (clock_stage_2)
  );

  always_ff @(posedge clock_stage_2 or negedge rst_n) begin
    if (!rst_n) begin
      lane_2  <= '0;
      index_2 <= '0;
    end else begin
      lane_2  <= lane;
      index_2 <= index;
    end
  end

  // Stage 4: folded values at theta
  tical_clock_gate u_gate_stage_4 (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .scan_enable (scan_enable),
    .gated_clk   (clock_stage_4)
  );

  always_ff @(posedge clock_stage_4 or negedge rst_n) begin
    if (!rst_n) begin
      cos_4   <= '0;
      sin_4   <= '0;
      lane_4  <= '0;
      index_4 <= '0;
    end else begin
      cos_4   <= fold_cos;
      sin_4   <= fold_sin;
      lane_4  <= lane_2;
      index_4 <= index_2;
    end
  end

  // Stage 5: double-angle terms and the record sample. The negation of the
  // fold is merged into each add, so that only one carry chain follows the
  // table read.
  assign cos_entry  = quadrant[0] ? table_sine : table_cosine;
  assign cos_negate = quadrant[0] ^ quadrant[1];
  assign sin_entry  = quadrant[0] ? table_cosine : table_sine;
  assign sin_negate = quadrant[1];

  assign square_cos_sum = 18'd32769 + (18'(cos_entry) ^ {18{cos_negate}}) + {17'd0, cos_negate};
  assign square_sin_sum = 18'd32769 + (18'(cos_entry) ^ {18{~cos_negate}}) + {17'd0, ~cos_negate};
  assign cos_sin_sum    = (17'(sin_entry) ^ {17{sin_negate}}) + {15'd0, sin_negate, ~sin_negate};

  tical_clock_gate u_gate_stage_5 (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .scan_enable (scan_enable),
    .gated_clk   (clock_stage_5)
  );

  always_ff @(posedge clock_stage_5 or negedge rst_n) begin
    if (!rst_n) begin
      square_cos_5 <= '0;
      square_sin_5 <= '0;
      cos_sin_5    <= '0;
      sample_5     <= '0;
      overrange_5  <= 1'b0;
    end else begin
      square_cos_5 <= square_cos_sum[17:1];
      square_sin_5 <= square_sin_sum[17:1];
      cos_sin_5    <= cos_sin_sum[16:1];
      sample_5     <= record_sample[11:0];
      overrange_5  <= record_sample[12];
    end
  end

  // ===========================================================================
  // Multipliers
  // ===========================================================================

  logic signed [15:0] estimate_a_lane;
  logic signed [15:0] estimate_b_lane;
  logic signed [17:0] factor_a [FIT_MULTIPLIERS];
  logic signed [17:0] factor_b [FIT_MULTIPLIERS];
  logic        [14:0] rounding [FIT_MULTIPLIERS];
  logic signed [35:0] product  [FIT_MULTIPLIERS];

  assign estimate_a_lane = estimate_a[16*lane_4 +: 16];
  assign estimate_b_lane = estimate_b[16*lane_4 +: 16];

  for (genvar m = 0; m < FIT_MULTIPLIERS; m++) begin : g_multiplier
    tical_fit_multiplier u_multiplier (
      .clk          (clk),
      .rst_n        (rst_n),
      .multiplicand (factor_a[m]),
      .multiplier   (factor_b[m]),
      .rounding     (rounding[m]),
      .product      (product[m])
    );
  end

  logic [3:0]        group_add;
  logic [3:0][1:0]   group_lane;
  logic [3:0]        group_add_next;
  logic [3:0]        group_add_ahead;
  logic [3:0][1:0]   group_lane_next;
  logic [13:0][20:0] term;

  if (FIT_MULTIPLIERS == 6) begin : g_six

    // =========================================================================
    // Six multipliers, one sample every two cycles
    // =========================================================================

    logic               clock_stage_6;
    logic               clock_stage_7;
    logic               clock_stage_8;
    logic               clock_stage_9;
    logic               clock_stage_10;
    logic               clock_stage_12;

    logic signed [16:0] cos_6;
    logic signed [16:0] sin_6;
    logic [1:0]         lane_6;
    logic [10:0]        index_6;
    logic               overrange_6;

    logic signed [17:0] quadrature_7;
    logic signed [17:0] residual_7;

    logic signed [16:0] cos_8;
    logic signed [16:0] sin_8;
    logic [1:0]         lane_8;
    logic               overrange_8;

    logic signed [17:0] residual_9;

    logic signed [17:0] slope_10;
    logic [1:0]         lane_10;
    logic               overrange_10;

    logic [1:0]         lane_12;
    logic               overrange_12;

    logic signed [16:0] ac_product;
    logic signed [16:0] bs_product;
    logic signed [16:0] bc_product;
    logic signed [16:0] as_product;
    logic signed [17:0] slope_now;
    logic signed [18:0] residual_full;
    logic signed [15:0] estimate_c_lane;
    logic signed [12:0] time_6;
    logic               even_slot;

    // Stage 6: values for the second multiplier level
    tical_clock_gate u_gate_stage_6 (
      .clk         (clk),
      .enable      (stage_valid[5]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_6)
    );

    always_ff @(posedge clock_stage_6 or negedge rst_n) begin
      if (!rst_n) begin
        cos_6       <= '0;
        sin_6       <= '0;
        lane_6      <= '0;
        index_6     <= '0;
        overrange_6 <= 1'b0;
      end else begin
        cos_6       <= cos_4;
        sin_6       <= sin_4;
        lane_6      <= lane_4;
        index_6     <= index_4;
        overrange_6 <= overrange_5;
      end
    end

    // Stage 7: quadrature and residual
    assign ac_product      = product[0][31:15];
    assign bs_product      = product[1][31:15];
    assign bc_product      = product[2][31:15];
    assign as_product      = product[3][31:15];
    assign estimate_c_lane = estimate_c[16*lane_6 +: 16];

    // The operand bounds keep the residual inside 18 bits, so its saturation
    // never acts and is left out. The assertion below guards the bound.
    assign residual_full = 19'(sample_5) * 19'sd16
                         - 19'(ac_product)
                         - 19'(bs_product)
                         - 19'(estimate_c_lane);

    tical_clock_gate u_gate_stage_7 (
      .clk         (clk),
      .enable      (stage_valid[6]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_7)
    );

    always_ff @(posedge clock_stage_7 or negedge rst_n) begin
      if (!rst_n) begin
        quadrature_7 <= '0;
        residual_7   <= '0;
      end else begin
        quadrature_7 <= 18'(bc_product) - 18'(as_product);
        residual_7   <= residual_full[17:0];
      end
    end

    // Stage 8: values for the third multiplier level
    tical_clock_gate u_gate_stage_8 (
      .clk         (clk),
      .enable      (stage_valid[7]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_8)
    );

    always_ff @(posedge clock_stage_8 or negedge rst_n) begin
      if (!rst_n) begin
        cos_8       <= '0;
        sin_8       <= '0;
        lane_8      <= '0;
        overrange_8 <= 1'b0;
      end else begin
        cos_8       <= cos_6;
        sin_8       <= sin_6;
        lane_8      <= lane_6;
        overrange_8 <= overrange_6;
      end
    end

    // Stage 9: residual for g r
    tical_clock_gate u_gate_stage_9 (
      .clk         (clk),
      .enable      (stage_valid[8]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_9)
    );

    always_ff @(posedge clock_stage_9 or negedge rst_n) begin
      if (!rst_n) begin
        residual_9 <= '0;
      end else begin
        residual_9 <= residual_7;
      end
    end

    // Stage 10: slope for g g and g r
    assign slope_now = product[0][29:12];

    tical_clock_gate u_gate_stage_10 (
      .clk         (clk),
      .enable      (stage_valid[9]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_10)
    );

    always_ff @(posedge clock_stage_10 or negedge rst_n) begin
      if (!rst_n) begin
        slope_10     <= '0;
        lane_10      <= '0;
        overrange_10 <= 1'b0;
      end else begin
        slope_10     <= slope_now;
        lane_10      <= lane_8;
        overrange_10 <= overrange_8;
      end
    end

    // Stage 12: tag for group 3
    tical_clock_gate u_gate_stage_12 (
      .clk         (clk),
      .enable      (stage_valid[11]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_12)
    );

    always_ff @(posedge clock_stage_12 or negedge rst_n) begin
      if (!rst_n) begin
        lane_12      <= '0;
        overrange_12 <= 1'b0;
      end else begin
        lane_12      <= lane_10;
        overrange_12 <= overrange_10;
      end
    end

    // Slot plan. Operands are taken in the cycle shown (relative to the issue
    // of their sample) and the product is ready two cycles later.
    //
    //   multiplier   even cycle          odd cycle
    //   0            A c   (issue + 4)   t q   (issue + 7)
    //   1            B s   (issue + 4)   c r   (issue + 7)
    //   2            B c   (issue + 4)   s r   (issue + 7)
    //   3            A s   (issue + 4)   c g   (issue + 9)
    //   4            g g   (issue + 10)  s g   (issue + 9)
    //   5            g r   (issue + 10)  idle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        even_slot <= 1'b0;
      end else begin
        even_slot <= stage_valid[3] | stage_valid[9];
      end
    end

    // t = 4 n + k - 4096
    assign time_6 = $signed({~index_6[10], index_6[9:0], lane_6});

    always_comb begin
      if (even_slot) begin
        factor_a[0] = 18'(estimate_a_lane);
        factor_b[0] = 18'(cos_4);
        factor_a[1] = 18'(estimate_b_lane);
        factor_b[1] = 18'(sin_4);
        factor_a[2] = 18'(estimate_b_lane);
        factor_b[2] = 18'(cos_4);
        factor_a[3] = 18'(estimate_a_lane);
        factor_b[3] = 18'(sin_4);
        factor_a[4] = slope_10;
        factor_b[4] = slope_10;
        rounding[0] = 15'h4000;
      end else begin
        factor_a[0] = 18'(time_6);
        factor_b[0] = quadrature_7;
        factor_a[1] = 18'(cos_6);
        factor_b[1] = residual_7;
        factor_a[2] = 18'(sin_6);
        factor_b[2] = residual_7;
        factor_a[3] = 18'(cos_8);
        factor_b[3] = slope_now;
        factor_a[4] = 18'(sin_8);
        factor_b[4] = slope_now;
        rounding[0] = 15'h0800;
      end
      factor_a[5] = slope_10;
      factor_b[5] = residual_9;
      rounding[1] = 15'h4000;
      rounding[2] = 15'h4000;
      rounding[3] = 15'h4000;
      rounding[4] = 15'h4000;
      rounding[5] = 15'h4000;
    end

    // Groups add at issue + 6, + 9, + 11 and + 12. Overrange samples add nothing.
    assign group_add[0]  = stage_valid[6] & ~overrange_6;
    assign group_add[1]  = stage_valid[9] & ~overrange_8;
    assign group_add[2]  = stage_valid[11] & ~overrange_10;
    assign group_add[3]  = stage_valid[12] & ~overrange_12;
    assign group_lane[0] = lane_6;
    assign group_lane[1] = lane_8;
    assign group_lane[2] = lane_10;
    assign group_lane[3] = lane_12;

    // The same decode a cycle ahead. A stage register still holds its sample
    // then, because samples issue at least two cycles apart.
    assign group_add_next[0]  = stage_valid[5] & ~overrange_5;
    assign group_add_next[1]  = stage_valid[8] & ~overrange_8;
    assign group_add_next[2]  = stage_valid[10] & ~overrange_10;
    assign group_add_next[3]  = stage_valid[11] & ~overrange_10;
    assign group_add_ahead    = {stage_valid[10], stage_valid[9], stage_valid[7], stage_valid[4]};
    assign group_lane_next[0] = lane_4;
    assign group_lane_next[1] = lane_8;
    assign group_lane_next[2] = lane_10;
    assign group_lane_next[3] = lane_10;

    assign term[0]  = 21'sd1;
    assign term[1]  = 21'(cos_6);
    assign term[2]  = 21'(sin_6);
    assign term[3]  = 21'(slope_now);
    assign term[4]  = 21'($signed(square_cos_5));
    assign term[5]  = 21'(cos_sin_5);
    assign term[6]  = 21'($signed(square_sin_5));
    assign term[7]  = product[3][35:15];
    assign term[8]  = product[4][35:15];
    assign term[9]  = product[4][35:15];
    assign term[10] = 21'(residual_9);
    assign term[11] = product[1][35:15];
    assign term[12] = product[2][35:15];
    assign term[13] = product[5][35:15];

    assert property (@(posedge clk) disable iff (!rst_n)
      !stage_valid[6] || residual_full[18] == residual_full[17]);

  end else if (FIT_MULTIPLIERS == 4) begin : g_four

    // =========================================================================
    // Four multipliers, one sample every three cycles
    // =========================================================================

    logic               clock_stage_7;
    logic               clock_stage_8;
    logic               clock_stage_10;
    logic               clock_stage_12;
    logic               clock_stage_13;

    logic signed [16:0] cos_7;
    logic signed [16:0] sin_7;
    logic [1:0]         lane_7;
    logic [10:0]        index_7;
    logic               overrange_7;
    logic signed [17:0] centered_7;

    logic signed [17:0] quadrature_8;
    logic signed [17:0] residual_8;

    logic signed [16:0] cos_10;
    logic signed [16:0] sin_10;
    logic [1:0]         lane_10;
    logic               overrange_10;
    logic signed [17:0] residual_10;

    logic signed [17:0] slope_12;

    logic [1:0]         lane_13;
    logic               overrange_13;

    logic signed [16:0] ac_product;
    logic signed [16:0] bs_product;
    logic signed [16:0] bc_product;
    logic signed [16:0] as_product;
    logic signed [17:0] slope_now;
    logic signed [18:0] residual_full;
    logic signed [15:0] estimate_c_lane;
    logic signed [12:0] time_7;
    logic signed [17:0] factor_a_next [4];
    logic signed [17:0] factor_b_next [4];

    // Stage 7: second-level operands and the sample less its offset estimate
    assign estimate_c_lane = estimate_c[16*lane_4 +: 16];

    tical_clock_gate u_gate_stage_7 (
      .clk         (clk),
      .enable      (stage_valid[6]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_7)
    );

    always_ff @(posedge clock_stage_7 or negedge rst_n) begin
      if (!rst_n) begin
        cos_7       <= '0;
        sin_7       <= '0;
        lane_7      <= '0;
        index_7     <= '0;
        overrange_7 <= 1'b0;
        centered_7  <= '0;
      end else begin
        cos_7       <= cos_4;
        sin_7       <= sin_4;
        lane_7      <= lane_4;
        index_7     <= index_4;
        overrange_7 <= overrange_5;
        centered_7  <= 18'(sample_5) * 18'sd16 - 18'(estimate_c_lane);
      end
    end

    // Stage 8: quadrature and residual
    assign ac_product = product[0][31:15];
    assign bs_product = product[1][31:15];
    assign bc_product = product[2][31:15];
    assign as_product = product[3][31:15];

    // The operand bounds keep the residual inside 18 bits, so it is not
    // saturated. The assertion below guards the bound.
    assign residual_full = 19'(centered_7)
                         - 19'(ac_product)
                         - 19'(bs_product);

    tical_clock_gate u_gate_stage_8 (
      .clk         (clk),
      .enable      (stage_valid[7]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_8)
    );

    always_ff @(posedge clock_stage_8 or negedge rst_n) begin
      if (!rst_n) begin
        quadrature_8 <= '0;
        residual_8   <= '0;
      end else begin
        quadrature_8 <= 18'(bc_product) - 18'(as_product);
        residual_8   <= residual_full[17:0];
      end
    end

    // Stage 10: third-level operands
    tical_clock_gate u_gate_stage_10 (
      .clk         (clk),
      .enable      (stage_valid[9]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_10)
    );

    always_ff @(posedge clock_stage_10 or negedge rst_n) begin
      if (!rst_n) begin
        cos_10       <= '0;
        sin_10       <= '0;
        lane_10      <= '0;
        overrange_10 <= 1'b0;
        residual_10  <= '0;
      end else begin
        cos_10       <= cos_7;
        sin_10       <= sin_7;
        lane_10      <= lane_7;
        overrange_10 <= overrange_7;
        residual_10  <= residual_8;
      end
    end

    // Stage 12: slope for the third level
    assign slope_now = product[0][29:12];

    tical_clock_gate u_gate_stage_12 (
      .clk         (clk),
      .enable      (stage_valid[11]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_12)
    );

    always_ff @(posedge clock_stage_12 or negedge rst_n) begin
      if (!rst_n) begin
        slope_12 <= '0;
      end else begin
        slope_12 <= slope_now;
      end
    end

    // Stage 13: tag for groups 2 and 3
    tical_clock_gate u_gate_stage_13 (
      .clk         (clk),
      .enable      (stage_valid[12]),
      .scan_enable (scan_enable),
      .gated_clk   (clock_stage_13)
    );

    always_ff @(posedge clock_stage_13 or negedge rst_n) begin
      if (!rst_n) begin
        lane_13      <= '0;
        overrange_13 <= 1'b0;
      end else begin
        lane_13      <= lane_10;
        overrange_13 <= overrange_10;
      end
    end

    // Slot plan. Operands are chosen in the cycle shown and held in the factor
    // registers for the next one, and the product is ready three cycles after
    // the choice. The three levels fall in different cycles modulo three, so
    // consecutive samples never compete for a multiplier.
    //
    //   multiplier   issue + 4   issue + 8   issue + 12
    //   0            A c         t q         g g
    //   1            B s         c r         c g
    //   2            B c         s r         s g
    //   3            A s         idle        g r

    // t = 4 n + k - 4096
    assign time_7 = $signed({~index_7[10], index_7[9:0], lane_7});

    always_comb begin
      factor_a_next[0] = 18'(estimate_a_lane);
      factor_b_next[0] = 18'(cos_4);
      factor_a_next[1] = 18'(estimate_b_lane);
      factor_b_next[1] = 18'(sin_4);
      factor_a_next[2] = 18'(estimate_b_lane);
      factor_b_next[2] = 18'(cos_4);
      factor_a_next[3] = 18'(estimate_a_lane);
      factor_b_next[3] = 18'(sin_4);

      if (stage_valid[8]) begin
        factor_a_next[0] = 18'(time_7);
        factor_b_next[0] = quadrature_8;
        factor_a_next[1] = 18'(cos_7);
        factor_b_next[1] = residual_8;
        factor_a_next[2] = 18'(sin_7);
        factor_b_next[2] = residual_8;
      end

      if (stage_valid[12]) begin
        factor_a_next[0] = slope_12;
        factor_b_next[0] = slope_12;
        factor_a_next[1] = 18'(cos_10);
        factor_b_next[1] = slope_12;
        factor_a_next[2] = 18'(sin_10);
        factor_b_next[2] = slope_12;
        factor_a_next[3] = slope_12;
        factor_b_next[3] = residual_10;
      end
    end

    // Factor registers, so that the slot selects and the estimate lane mux
    // end at a register instead of running on into the partial products
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int m = 0; m < 4; m++) begin
          factor_a[m] <= '0;
          factor_b[m] <= '0;
        end
      end else begin
        for (int m = 0; m < 4; m++) begin
          factor_a[m] <= factor_a_next[m];
          factor_b[m] <= factor_b_next[m];
        end
      end
    end

    // The rounding goes with the factors in the register, a cycle after the slot
    assign rounding[0] = stage_valid[9] ? 15'h0800 : 15'h4000;
    assign rounding[1] = 15'h4000;
    assign rounding[2] = 15'h4000;
    assign rounding[3] = 15'h4000;

    // Groups add at issue + 7, + 11 and + 15, and the banks take the sums a
    // cycle later. Overrange samples add nothing.
    assign group_add[0]  = stage_valid[7] & ~overrange_7;
    assign group_add[1]  = stage_valid[11] & ~overrange_10;
    assign group_add[2]  = stage_valid[15] & ~overrange_13;
    assign group_add[3]  = stage_valid[15] & ~overrange_13;
    assign group_lane[0] = lane_7;
    assign group_lane[1] = lane_10;
    assign group_lane[2] = lane_13;
    assign group_lane[3] = lane_13;

    // The same decode a cycle ahead. A stage register still holds its sample
    // then, because samples issue at least three cycles apart.
    assign group_add_next[0]  = stage_valid[6] & ~overrange_5;
    assign group_add_next[1]  = stage_valid[10] & ~overrange_10;
    assign group_add_next[2]  = stage_valid[14] & ~overrange_13;
    assign group_add_next[3]  = stage_valid[14] & ~overrange_13;
    assign group_add_ahead    = {stage_valid[13], stage_valid[13], stage_valid[9], stage_valid[5]};
    assign group_lane_next[0] = lane_4;
    assign group_lane_next[1] = lane_10;
    assign group_lane_next[2] = lane_13;
    assign group_lane_next[3] = lane_13;

    assign term[0]  = 21'sd1;
    assign term[1]  = 21'(cos_7);
    assign term[2]  = 21'(sin_7);
    assign term[3]  = 21'(slope_now);
    assign term[4]  = 21'($signed(square_cos_5));
    assign term[5]  = 21'(cos_sin_5);
    assign term[6]  = 21'($signed(square_sin_5));
    assign term[7]  = product[1][35:15];
    assign term[8]  = product[2][35:15];
    assign term[9]  = product[0][35:15];
    assign term[10] = 21'(residual_10);
    assign term[11] = product[1][35:15];
    assign term[12] = product[2][35:15];
    assign term[13] = product[3][35:15];

    assert property (@(posedge clk) disable iff (!rst_n)
      !stage_valid[7] || residual_full[18] == residual_full[17]);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(stage_valid[4] && (stage_valid[8] || stage_valid[12])) && !(stage_valid[8] && stage_valid[12]));

  end else begin : g_unsupported

    $error("tical_fit supports FIT_MULTIPLIERS = 6 or 4 only");

  end

  // ===========================================================================
  // Sum banks
  // ===========================================================================

  tical_fit_sums #(
    .FIT_MULTIPLIERS (FIT_MULTIPLIERS)
  ) u_sums (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .clear           (sums_clear),
    .group_add       (group_add),
    .group_lane      (group_lane),
    .group_add_next  (group_add_next),
    .group_add_ahead (group_add_ahead),
    .group_lane_next (group_lane_next),
    .term            (term),
    .read_lane       (sum_lane),
    .read_index      (sum_index),
    .read_load       (sum_command_load),
    .read_data       (sum_data)
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n)
    !sweep_start || (!sweep_busy && sweep_lanes != 4'd0));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(sums_clear || table_access) || !sweep_busy);

endmodule
