// =============================================================================
// tical_fit_multiplier.sv
// Two-stage 18 x 18 signed Booth multiplier
// =============================================================================

module tical_fit_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  input  logic        [14:0] rounding,
  output logic signed [35:0] product
);

  // Each partial product is stored with its sign bit inverted, which adds
  // 2^18 to the row before its shift. This constant removes the nine offsets.
  // Its low 18 bits are zero, so the rounding bit and the last +1 fit there.
  localparam logic [35:0] SIGN_OFFSET = 36'(-(64'd87381 << 18));

  logic [18:0] extended;
  logic [19:0] window;
  logic [8:0]  negative;
  logic [35:0] row [10];
  logic [35:0] level_1 [7];
  logic [35:0] level_2 [5];
  logic [35:0] level_3 [4];
  logic [35:0] level_4 [3];
  logic [35:0] sum_next;
  logic [35:0] carry_next;
  logic [35:0] sum_row;
  logic [35:0] carry_row;
  logic        middle_carry;

  // Parts of the final add, kept apart in synthesis (stage 2)
  (* keep *) logic [12:0] low_part;
  (* keep *) logic [12:0] middle_part_0;
  (* keep *) logic [12:0] middle_part_1;
  (* keep *) logic [11:0] high_part_0;
  (* keep *) logic [11:0] high_part_1;

  function automatic logic [71:0] carry_save(input logic [35:0] x,
                                             input logic [35:0] y,
                                             input logic [35:0] z);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  assign extended = {multiplicand[17], multiplicand};
  assign window   = {multiplier[17], multiplier, 1'b0};

  // ---------------------------------------------------------------------------
  // Stage 1: radix-4 partial products and carry-save tree
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic        one;
      logic        two;
      logic [18:0] magnitude;
      logic [18:0] partial;

      one         = window[2*i+1] ^ window[2*i];
      two         = (window[2*i+2] & ~window[2*i+1] & ~window[2*i])
                  | (~window[2*i+2] & window[2*i+1] & window[2*i]);
      negative[i] = window[2*i+2];
      magnitude   = ({19{one}} & extended) | ({19{two}} & {extended[17:0], 1'b0});
      partial     = magnitude ^ {19{negative[i]}};
      row[i]      = 36'({~partial[18], partial[17:0]}) << (2 * i);
    end

    // The +1 of a negated row goes into a free bit of the next row
    for (int i = 1; i < 9; i++) begin
      row[i][2*i-2] = negative[i-1];
    end
    row[9] = SIGN_OFFSET | (36'(negative[8]) << 16) | 36'(rounding);

    {level_1[0], level_1[1]} = carry_save(row[0], row[1], row[2]);
    {level_1[2], level_1[3]} = carry_save(row[3], row[4], row[5]);
    {level_1[4], level_1[5]} = carry_save(row[6], row[7], row[8]);
    level_1[6] = row[9];

    {level_2[0], level_2[1]} = carry_save(level_1[0], level_1[1], level_1[2]);
    {level_2[2], level_2[3]} = carry_save(level_1[3], level_1[4], level_1[5]);
    level_2[4] = level_1[6];

    {level_3[0], level_3[1]} = carry_save(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    level_3[3] = level_2[4];

    {level_4[0], level_4[1]} = carry_save(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    {sum_next, carry_next} = carry_save(level_4[0], level_4[1], level_4[2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row   <= '0;
      carry_row <= '0;
    end else begin
      sum_row   <= sum_next;
      carry_row <= carry_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry-propagate add
  // ---------------------------------------------------------------------------

  // The two upper thirds are formed for both carries into them and then
  // selected, which cuts the carry chain to twelve bits. The parts are kept,
  // because synthesis otherwise merges them back into one adder that ripples
  // through all 36 bits.
  assign low_part      = {1'b0, sum_row[11:0]} + {1'b0, carry_row[11:0]};
  assign middle_part_0 = {1'b0, sum_row[23:12]} + {1'b0, carry_row[23:12]};
  assign middle_part_1 = {1'b0, sum_row[23:12]} + {1'b0, carry_row[23:12]} + 13'd1;
  assign high_part_0   = sum_row[35:24] + carry_row[35:24];
  assign high_part_1   = sum_row[35:24] + carry_row[35:24] + 12'd1;
  assign middle_carry  = low_part[12] ? middle_part_1[12] : middle_part_0[12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= $signed({middle_carry ? high_part_1 : high_part_0,
                          low_part[12] ? middle_part_1[11:0] : middle_part_0[11:0],
                          low_part[11:0]});
    end
  end

endmodule
