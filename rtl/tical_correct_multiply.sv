// =============================================================================
// tical_correct_multiply.sv
// Booth multiplier on recoded digits, carry-save output
// =============================================================================

module tical_correct_multiply #(
  parameter int          MULTIPLICAND_WIDTH = 17,
  parameter int          DIGITS             = 9,
  parameter int          PRODUCT_WIDTH      = 33,
  parameter logic [63:0] ADDEND             = 64'd0
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic        [3*DIGITS-1:0]           digits,
  output logic        [PRODUCT_WIDTH-1:0]      product_sum,
  output logic        [PRODUCT_WIDTH-1:0]      product_carry
);

  localparam int ROWS = DIGITS + 2;

  // Every row carries its sign bit inverted, which adds 2^(width + 2i). The
  // constant row takes these back out together with the addend, so no row is
  // sign-extended.
  function automatic logic [PRODUCT_WIDTH-1:0] constant_row();
    logic [PRODUCT_WIDTH-1:0] value;
    value = PRODUCT_WIDTH'(ADDEND);
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (PRODUCT_WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
    end
    return value;
  endfunction

  logic [PRODUCT_WIDTH-1:0] row  [ROWS];
  logic [PRODUCT_WIDTH-1:0] tree [3 * ROWS - 4];

  // Partial products
  always_comb begin
    row[DIGITS] = '0;
    row[DIGITS + 1] = constant_row();
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic                        single;
      logic                        double;
      logic                        negate;
      logic [MULTIPLICAND_WIDTH:0] magnitude;
      logic [MULTIPLICAND_WIDTH:0] selected;

      single = digits[3 * digit];
      double = digits[3 * digit + 1];
      negate = digits[3 * digit + 2];

      if (single) begin
        magnitude = {multiplicand[MULTIPLICAND_WIDTH - 1], multiplicand};
      end else if (double) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      selected = negate ? ~magnitude : magnitude;

      row[digit] = PRODUCT_WIDTH'({~selected[MULTIPLICAND_WIDTH], selected[MULTIPLICAND_WIDTH - 1:0]}) << (2 * digit);
      row[DIGITS][2 * digit] = negate;
    end
  end

  // Carry-save tree
  always_comb begin
    for (int index = 0; index < ROWS; index++) begin
      tree[index] = row[index];
    end

    // Each 3:2 compressor takes the three oldest rows and appends its sum and
    // carry, which reduces the rows level by level as in a Wallace tree.
    for (int index = 0; index < ROWS - 2; index++) begin
      tree[ROWS + 2 * index] = tree[3 * index] ^ tree[3 * index + 1] ^ tree[3 * index + 2];
      tree[ROWS + 2 * index + 1] = ((tree[3 * index] & tree[3 * index + 1])
                                 | (tree[3 * index] & tree[3 * index + 2])
                                 | (tree[3 * index + 1] & tree[3 * index + 2])) << 1;
    end

    product_sum = tree[3 * ROWS - 6];
    product_carry = tree[3 * ROWS - 5];
  end

endmodule
