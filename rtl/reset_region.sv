// ============================================================================
// reset_region.sv : regional reset retiming flop with test-mode bypass
// ============================================================================
module reset_region (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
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

  // In test mode the region's clears follow rst_n alone, in shift and in
  // capture alike: a pattern that loads 0 into the retiming flop, which is
  // itself on a chain, then clears nothing when scan_en falls.
  assign reset_n = test_mode ? rst_n : retimed;

endmodule
