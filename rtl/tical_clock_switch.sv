// =============================================================================
// tical_clock_switch.sv
// Glitch-free clock switch for two or three clocks
// =============================================================================

module tical_clock_switch #(
  parameter int INPUTS = 3
) (
  input  logic [INPUTS-1:0] clk_in,
  input  logic [INPUTS-1:0] select,
  input  logic [INPUTS-1:0] clear_n,
  output logic [INPUTS-1:0] enable,
  output logic              clk_out
);

  logic [INPUTS-1:0] gated_n;

  // ---------------------------------------------------------------------------
  // Enable pairs
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < INPUTS; i++) begin : path
    logic others_set;
    logic enable_stage1;
    logic enable_stage2;

    assign others_set = |(enable & ~(INPUTS'(1) << i));

    // Both flops run on the falling edge, so the enable only ever changes
    // while this input is low and no output phase is shortened.
    always_ff @(negedge clk_in[i] or negedge clear_n[i]) begin
      if (!clear_n[i]) begin
        enable_stage1 <= 1'b0;
        enable_stage2 <= 1'b0;
      end else begin
        enable_stage1 <= select[i] & ~others_set;
        enable_stage2 <= enable_stage1;
      end
    end

    // The clear also gates the flop output, so a clear held from power-up
    // gives a known tree in four-state simulation, where the flops react only
    // to an edge on clear_n. It also lets case analysis on test_mode alone
    // remove the unused inputs.
    assign enable[i] = enable_stage2 & clear_n[i];
  end

  // ---------------------------------------------------------------------------
  // Clock path
  // ---------------------------------------------------------------------------

  sg13g2_nand2_2 u_gate_0 (
    .A (clk_in[0]),
    .B (enable[0]),
    .Y (gated_n[0])
  );

  sg13g2_nand2_2 u_gate_1 (
    .A (clk_in[1]),
    .B (enable[1]),
    .Y (gated_n[1])
  );

  // These cells sit in generate scopes, so their flat names are
  // <switch>.third.u_gate_2 and <switch>.root.u_combine.
  if (INPUTS == 3) begin : third
    sg13g2_nand2_2 u_gate_2 (
      .A (clk_in[2]),
      .B (enable[2]),
      .Y (gated_n[2])
    );
  end

  if (INPUTS == 3) begin : root
    sg13g2_nand3_1 u_combine (
      .A (gated_n[0]),
      .B (gated_n[1]),
      .C (gated_n[2]),
      .Y (clk_out)
    );
  end else begin : root
    sg13g2_nand2_2 u_combine (
      .A (gated_n[0]),
      .B (gated_n[1]),
      .Y (clk_out)
    );
  end

endmodule
