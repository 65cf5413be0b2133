// =============================================================================
// tical_fit_sums.sv
// Four banks of fourteen 40-bit fit sums
// =============================================================================

module tical_fit_sums #(
  parameter int FIT_MULTIPLIERS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,
  input  logic              clear,
  input  logic [3:0]        group_add,
  input  logic [3:0][1:0]   group_lane,
  input  logic [3:0]        group_add_next,
  input  logic [3:0]        group_add_ahead,
  input  logic [3:0][1:0]   group_lane_next,
  input  logic [13:0][20:0] term,
  input  logic [1:0]        read_lane,
  input  logic [3:0]        read_index,
  input  logic              read_load,
  output logic [39:0]       read_data
);

  // Group of each sum, index 13 first
  localparam logic [27:0] SUM_GROUP = {
    2'd3, 2'd1, 2'd1, 2'd1, 2'd3, 2'd2, 2'd2,
    2'd0, 2'd0, 2'd0, 2'd1, 2'd0, 2'd0, 2'd0
  };

  // Sums served by each adder, last adder first. The two sums of an adder
  // must belong to groups that never add in the same cycle (15 for none).
  // Six multipliers: groups 0 and 3 add in even cycles, 1 and 2 in odd ones.
  localparam logic [31:0] SIX_FIRST  = {
    4'd13, 4'd9, 4'd5, 4'd6, 4'd4, 4'd2, 4'd1, 4'd0
  };
  localparam logic [31:0] SIX_SECOND = {
    4'd15, 4'd8, 4'd7, 4'd12, 4'd11, 4'd10, 4'd3, 4'd15
  };

  // Four multipliers: group 0 adds in one cycle of a sample, group 1 in the
  // next and groups 2 and 3 together in the third.
  localparam logic [27:0] FOUR_FIRST  = {
    4'd12, 4'd6, 4'd5, 4'd4, 4'd2, 4'd1, 4'd0
  };
  localparam logic [27:0] FOUR_SECOND = {
    4'd13, 4'd9, 4'd8, 4'd11, 4'd10, 4'd3, 4'd7
  };

  localparam int          ADDERS       = (FIT_MULTIPLIERS == 4) ? 7 : 8;
  localparam logic [31:0] ADDER_FIRST  = (FIT_MULTIPLIERS == 4) ? 32'(FOUR_FIRST) : SIX_FIRST;
  localparam logic [31:0] ADDER_SECOND = (FIT_MULTIPLIERS == 4) ? 32'(FOUR_SECOND) : SIX_SECOND;

  // A sum is kept as {high, low} plus a carry out of low that high has not
  // taken yet. Each add takes the previous add's carry, so the loop through
  // the shared adder is 20 bits long instead of 40. The operands of an add
  // are selected in the cycle that a group adds and registered beside the
  // adder, and the bank takes the result in the cycle after.
  logic [3:0][13:0][40:0] bank;
  logic [3:0][3:0]        bank_clock;
  logic [13:0][40:0]      current;
  logic [13:0][40:0]      updated;

  // ---------------------------------------------------------------------------
  // Registered add decode
  // ---------------------------------------------------------------------------

  // The enable of each bank gate is decoded a cycle ahead and registered, so
  // that the one-cycle add enable no longer passes through logic before it
  // fans out across the banks. The lane and turn selects of the adders are
  // registered a cycle ahead in the same way, below.
  logic [3:0][3:0]  bank_add;
  logic [3:0][3:0]  bank_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_add   <= '0;
      bank_write <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int g = 0; g < 4; g++) begin
          bank_add[k][g] <= group_add_next[g] & (group_lane_next[g] == 2'(k));
        end
      end
      bank_write <= bank_add;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank_check
    for (genvar g = 0; g < 4; g++) begin : g_group
      assert property (@(posedge clk) disable iff (!rst_n)
        bank_add[k][g] == (group_add[g] && group_lane[g] == 2'(k)));
    end
  end

  // ---------------------------------------------------------------------------
  // Bank selection
  // ---------------------------------------------------------------------------

  // A group adds into the bank of the sample that it holds. The host reads
  // through a mux of its own, so that its lane never reaches an adder.
  //
  // Each sum has its own registered copies of its group's lane, one for each
  // slice of SLICE bits, so that no lane register drives more than a slice of
  // bank muxes. A single register per group drove 82 mux selects through a
  // six-level buffer tree of 2.2 ns (run route_fifth). The copies are kept
  // apart in synthesis, which would otherwise merge equal registers.
  //
  // The copies load only in the cycle before their group adds, behind a gate
  // for each group. Its enable is the group's stage valid without the
  // overrange term, registered a cycle ahead beside the gate, so the copies
  // also load for an overrange sample, which adds nothing.
  localparam int SLICE  = 8;
  localparam int SLICES = (41 + SLICE - 1) / SLICE;

  logic [3:0] lane_clock;

  for (genvar g = 0; g < 4; g++) begin : g_lane_gate
    logic load;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= 1'b0;
      end else begin
        load <= group_add_ahead[g];
      end
    end

    tical_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .scan_enable (scan_enable),
      .gated_clk   (lane_clock[g])
    );

    assert property (@(posedge clk) disable iff (!rst_n)
      !group_add_next[g] || load);
  end

  for (genvar i = 0; i < 14; i++) begin : g_current
    logic [SLICES-1:0][1:0] lane;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW  = s * SLICE;
      localparam int HIGH = (LOW + SLICE > 41) ? 40 : LOW + SLICE - 1;

      (* keep *)
      always_ff @(posedge lane_clock[SUM_GROUP[2*i +: 2]] or negedge rst_n) begin
        if (!rst_n) begin
          lane[s] <= '0;
        end else begin
          lane[s] <= group_lane_next[SUM_GROUP[2*i +: 2]];
        end
      end

      assign current[i][HIGH:LOW] = lane[s][1] ? (lane[s][0] ? bank[3][i][HIGH:LOW] : bank[2][i][HIGH:LOW])
                                               : (lane[s][0] ? bank[1][i][HIGH:LOW] : bank[0][i][HIGH:LOW]);

      assert property (@(posedge clk) disable iff (!rst_n)
        !group_add[SUM_GROUP[2*i +: 2]] || lane[s] == group_lane[SUM_GROUP[2*i +: 2]]);
    end
  end

  // ---------------------------------------------------------------------------
  // Shared adders
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < ADDERS; j++) begin : g_adder
    localparam int FIRST  = int'(ADDER_FIRST[4*j +: 4]);
    localparam int SECOND = int'(ADDER_SECOND[4*j +: 4]);

    logic [40:0] operand_next;
    logic [20:0] addend_next;
    logic        operand_load;
    logic        operand_clock;
    logic [40:0] operand;
    logic [20:0] addend;
    logic [20:0] low_sum;
    logic [19:0] high_sum;
    logic [40:0] result;

    if (SECOND != 15) begin : g_pair
      // The turn select has registered copies as the lane has: one for each
      // slice of the operand and of the addend
      localparam int TURNS = SLICES + (21 + SLICE - 1) / SLICE;

      logic [TURNS-1:0] second_turn;

      for (genvar t = 0; t < TURNS; t++) begin : g_turn
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            second_turn[t] <= 1'b0;
          end else begin
            second_turn[t] <= group_add_next[SUM_GROUP[2*SECOND +: 2]];
          end
        end

        assert property (@(posedge clk) disable iff (!rst_n)
          second_turn[t] == group_add[SUM_GROUP[2*SECOND +: 2]]);
      end

      for (genvar s = 0; s < SLICES; s++) begin : g_operand
        localparam int LOW  = s * SLICE;
        localparam int HIGH = (LOW + SLICE > 41) ? 40 : LOW + SLICE - 1;

        assign operand_next[HIGH:LOW] = second_turn[s] ? current[SECOND][HIGH:LOW] : current[FIRST][HIGH:LOW];
      end

      for (genvar s = 0; s < TURNS - SLICES; s++) begin : g_addend
        localparam int LOW  = s * SLICE;
        localparam int HIGH = (LOW + SLICE > 21) ? 20 : LOW + SLICE - 1;

        assign addend_next[HIGH:LOW] = second_turn[SLICES + s] ? term[SECOND][HIGH:LOW] : term[FIRST][HIGH:LOW];
      end

      assign operand_load    = group_add[SUM_GROUP[2*FIRST +: 2]] | group_add[SUM_GROUP[2*SECOND +: 2]];
      assign updated[SECOND] = result;

      assert property (@(posedge clk) disable iff (!rst_n)
        !(group_add[SUM_GROUP[2*SECOND +: 2]] && group_add[SUM_GROUP[2*FIRST +: 2]]));
    end else begin : g_single
      assign operand_next = current[FIRST];
      assign addend_next  = term[FIRST];
      assign operand_load = group_add[SUM_GROUP[2*FIRST +: 2]];
    end

    tical_clock_gate u_gate_operand (
      .clk         (clk),
      .enable      (operand_load),
      .scan_enable (scan_enable),
      .gated_clk   (operand_clock)
    );

    always_ff @(posedge operand_clock or negedge rst_n) begin
      if (!rst_n) begin
        operand <= '0;
        addend  <= '0;
      end else begin
        operand <= operand_next;
        addend  <= addend_next;
      end
    end

    // operand is {carry, high, low}. Each 20-bit half is two 10-bit adders,
    // the upper one formed for both carries and then selected, which halves
    // the carry chain. The parts are kept, because synthesis otherwise merges
    // them back into one adder that ripples through all 20 bits.
    (* keep *) logic [10:0] low_lower;
    (* keep *) logic [10:0] low_upper_0;
    (* keep *) logic [10:0] low_upper_1;
    (* keep *) logic [10:0] high_lower;
    (* keep *) logic [9:0]  high_upper_0;
    (* keep *) logic [9:0]  high_upper_1;

    assign low_lower    = {1'b0, operand[9:0]} + {1'b0, addend[9:0]};
    assign low_upper_0  = {1'b0, operand[19:10]} + {1'b0, addend[19:10]};
    assign low_upper_1  = {1'b0, operand[19:10]} + {1'b0, addend[19:10]} + 11'd1;
    assign low_sum      = {low_lower[10] ? low_upper_1 : low_upper_0, low_lower[9:0]};

    assign high_lower   = {1'b0, operand[29:20]} + {1'b0, {10{addend[20]}}} + {10'd0, operand[40]};
    assign high_upper_0 = operand[39:30] + {10{addend[20]}};
    assign high_upper_1 = operand[39:30] + {10{addend[20]}} + 10'd1;
    assign high_sum     = {high_lower[10] ? high_upper_1 : high_upper_0, high_lower[9:0]};

    assign result = clear ? '0 : {low_sum[20], high_sum, low_sum[19:0]};

    assign updated[FIRST] = result;
  end

  // ---------------------------------------------------------------------------
  // Bank registers
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_lane
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic enable;

      assign enable = clear | bank_write[k][g];

      tical_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .scan_enable (scan_enable),
        .gated_clk   (bank_clock[k][g])
      );
    end

    for (genvar i = 0; i < 14; i++) begin : g_sum
      logic [40:0] value;

      always_ff @(posedge bank_clock[k][SUM_GROUP[2*i +: 2]] or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= updated[i];
        end
      end

      assign bank[k][i] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  // The selected sum is registered beside the banks, so that no one-cycle
  // path runs from a bank across the die to the register read data. The lane
  // and index are registered first, in copies for each slice of SLICE bits,
  // since the lane from the command register drove 574 mux selects through a
  // ten-level buffer tree of 4.8 ns (run route_fifth). The command is loaded
  // three cycles before the read data: the copies take it in the first, the
  // held sum in the second (tical_regs waits the extra cycle), and a read
  // returns the bank as it stood one cycle before the held sum is loaded. A
  // sum read waits until the cycle after SWEEP_DONE (tical_regs), when this
  // register holds the sweep's last add.
  //
  // The copies load only in the cycle after the command does, behind a gate
  // with its enable registered beside it.
  logic [SLICES-1:0][1:0] read_lane_copy;
  logic [SLICES-1:0][3:0] read_index_copy;
  logic [40:0]            read_value;
  logic [39:0]            read_held;
  logic                   copy_load;
  logic                   copy_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_load <= 1'b0;
    end else begin
      copy_load <= read_load;
    end
  end

  tical_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (copy_load),
    .scan_enable (scan_enable),
    .gated_clk   (copy_clock)
  );

  (* keep *) logic [10:0] read_lower;
  (* keep *) logic [9:0]  read_upper;

  for (genvar s = 0; s < SLICES; s++) begin : g_read
    localparam int LOW  = s * SLICE;
    localparam int HIGH = (LOW + SLICE > 41) ? 40 : LOW + SLICE - 1;

    (* keep *)
    always_ff @(posedge copy_clock or negedge rst_n) begin
      if (!rst_n) begin
        read_lane_copy[s]  <= '0;
        read_index_copy[s] <= '0;
      end else begin
        read_lane_copy[s]  <= read_lane;
        read_index_copy[s] <= read_index;
      end
    end

    always_comb begin
      read_value[HIGH:LOW] = '0;
      for (int i = 0; i < 14; i++) begin
        if (read_index_copy[s] == 4'(i)) begin
          read_value[HIGH:LOW] = bank[read_lane_copy[s]][i][HIGH:LOW];
        end
      end
    end
  end

  // The high half takes its pending carry before the register, so that the
  // path from the register to the read data has no carry chain. Its upper
  // ten bits are incremented apart and selected by the lower ten's carry.
  assign read_lower = {1'b0, read_value[29:20]} + {10'd0, read_value[40]};
  assign read_upper = read_value[39:30] + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held <= '0;
    end else begin
      read_held <= {read_lower[10] ? read_upper : read_value[39:30], read_lower[9:0], read_value[19:0]};
    end
  end

  assign read_data = read_held;

endmodule
