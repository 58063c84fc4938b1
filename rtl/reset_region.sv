// ============================================================================
// reset_region.sv : regional reset retiming flop with scan bypass
// ============================================================================
module reset_region (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic reset_n
);

  logic retimed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retimed <= 1'b0;
    end else begin
      retimed <= 1'b1;
    end
  end

  // The partition has no test_mode port, so scan_en selects the raw reset
  // and scan shift can never clear a register through this flop.
  assign reset_n = scan_en ? rst_n : retimed;

endmodule
