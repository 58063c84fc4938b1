// ============================================================================
// reset_sync.sv : asynchronous-assert, synchronous-release reset
// ============================================================================
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic request_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic reset_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan shift must never clear a register, so the clear bypasses the
  // synchronizer in test mode and follows the chip reset pin directly.
  assign reset_n = test_mode ? test_rst_n : stage[STAGES-1];

endmodule
