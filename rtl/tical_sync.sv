// =============================================================================
// tical_sync.sv
// Two-flop synchronizer
// =============================================================================

module tical_sync #(
  parameter logic RESET_VALUE  = 1'b0,
  parameter logic FALLING_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  if (FALLING_EDGE) begin : falling
    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage1 <= RESET_VALUE;
        sync_stage2 <= RESET_VALUE;
      end else begin
        sync_stage1 <= d & ~clear;
        sync_stage2 <= sync_stage1 & ~clear;
      end
    end
  end else begin : rising
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage1 <= RESET_VALUE;
        sync_stage2 <= RESET_VALUE;
      end else begin
        sync_stage1 <= d & ~clear;
        sync_stage2 <= sync_stage1 & ~clear;
      end
    end
  end

  assign q = sync_stage2;

endmodule
