// ============================================================================
// sram_1024x64.sv : single-port 1024x64 macro wrapper
// ============================================================================
module sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_slot,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic access;

  // No macro access during shift: scan data on the address and enable
  // would otherwise corrupt the stored phasors and phase history.
  assign access = enable & ~scan_en;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Slot discipline
  // Checked only in simulation, and only once the region's reset has acted:
  // before that the request registers hold their power-up values, which a
  // gate-level run from a random start state shows at the first edges.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  read_in_read_slot : assert property (
    @(posedge clk) disable iff (scan_en || !rst_n || !reset_seen)
      (enable && !write) |-> read_slot
  );
  write_in_write_slot : assert property (
    @(posedge clk) disable iff (scan_en || !rst_n || !reset_seen)
      (enable && write) |-> !read_slot
  );
`endif

endmodule
