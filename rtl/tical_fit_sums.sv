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
  input  logic [3:0][1:0]   group_lane_next,
  input  logic [13:0][20:0] term,
  input  logic [1:0]        read_lane,
  input  logic [3:0]        read_index,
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
  // the shared adder is 20 bits long instead of 40.
  logic [3:0][13:0][40:0] bank;
  logic [3:0][3:0]        bank_clock;
  logic [13:0][40:0]      current;
  logic [13:0][40:0]      updated;

  // ---------------------------------------------------------------------------
  // Registered add decode
  // ---------------------------------------------------------------------------

  // The add and lane of each group, and the enable of each bank gate, are
  // decoded a cycle ahead and registered, so that the one-cycle add enable
  // no longer passes through logic before it fans out across the banks
  logic [3:0]       add_now;
  logic [3:0][1:0]  lane_now;
  logic [3:0][3:0]  bank_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_now  <= '0;
      lane_now <= '0;
      bank_add <= '0;
    end else begin
      add_now  <= group_add_next;
      lane_now <= group_lane_next;
      for (int k = 0; k < 4; k++) begin
        for (int g = 0; g < 4; g++) begin
          bank_add[k][g] <= group_add_next[g] & (group_lane_next[g] == 2'(k));
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    add_now == group_add);

  for (genvar g = 0; g < 4; g++) begin : g_decode_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !add_now[g] || lane_now[g] == group_lane[g]);
  end

  // ---------------------------------------------------------------------------
  // Bank selection
  // ---------------------------------------------------------------------------

  // A group adds into the bank of the sample that it holds. The host reads
  // through a mux of its own, so that its lane never reaches an adder.
  for (genvar i = 0; i < 14; i++) begin : g_current
    logic [1:0] lane;

    assign lane       = lane_now[SUM_GROUP[2*i +: 2]];
    assign current[i] = lane[1] ? (lane[0] ? bank[3][i] : bank[2][i])
                                : (lane[0] ? bank[1][i] : bank[0][i]);
  end

  // ---------------------------------------------------------------------------
  // Shared adders
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < ADDERS; j++) begin : g_adder
    localparam int FIRST  = int'(ADDER_FIRST[4*j +: 4]);
    localparam int SECOND = int'(ADDER_SECOND[4*j +: 4]);

    logic [40:0] operand;
    logic [20:0] addend;
    logic [20:0] low_sum;
    logic [19:0] high_sum;
    logic [40:0] result;

    if (SECOND != 15) begin : g_pair
      logic second_turn;

      assign second_turn = add_now[SUM_GROUP[2*SECOND +: 2]];
      assign operand     = second_turn ? current[SECOND] : current[FIRST];
      assign addend      = second_turn ? term[SECOND] : term[FIRST];
      assign updated[SECOND] = result;

      assert property (@(posedge clk) disable iff (!rst_n)
        !(second_turn && add_now[SUM_GROUP[2*FIRST +: 2]]));
    end else begin : g_single
      assign operand = current[FIRST];
      assign addend  = term[FIRST];
    end

    // operand is {carry, high, low}. Each 20-bit half is two 10-bit adders,
    // the upper one formed for both carries and then selected, which halves
    // the carry chain that the mapped adders ripple through.
    logic [10:0] low_lower;
    logic [10:0] low_upper_0;
    logic [10:0] low_upper_1;
    logic [10:0] high_lower;
    logic [9:0]  high_upper_0;
    logic [9:0]  high_upper_1;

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

      assign enable = clear | bank_add[k][g];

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
  // path runs from a bank across the die to the register read data. The
  // index is loaded two cycles before the read data, and a read returns the
  // bank as it stood one cycle before it is loaded. A sum read waits until
  // the cycle after SWEEP_DONE (tical_regs), when this register holds the
  // sweep's last add.
  logic [40:0] read_value;
  logic [39:0] read_held;

  always_comb begin
    read_value = '0;
    for (int i = 0; i < 14; i++) begin
      if (read_index == 4'(i)) begin
        read_value = bank[read_lane][i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held <= '0;
    end else begin
      read_held <= {read_value[39:20] + {19'd0, read_value[40]}, read_value[19:0]};
    end
  end

  // The high half takes its pending carry before the register, so that the
  // path from the register to the read data has no carry chain
  assign read_data = read_held;

endmodule
