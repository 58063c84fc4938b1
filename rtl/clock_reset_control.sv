// ============================================================================
// clock_reset_control.sv : domain resets and channel clock detection
// ============================================================================
module clock_reset_control (
  input  logic       fab_clk,
  input  logic [3:0] channel_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [3:0] channel_enable,
  output logic       fab_rst_n,
  output logic [3:0] channel_rst_n,
  output logic [3:0] read_rst_n,
  output logic [3:0] clock_present,
  output logic [3:0] channel_held
);

  // Fabric domain reset
  reset_sync u_fab_reset (
    .clk        (fab_clk),
    .request_n  (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .reset_n    (fab_rst_n)
  );

  // Clock-activity detectors
  for (genvar k = 0; k < 4; k++) begin : g_detector
    clock_activity_detector u_detector (
      .channel_clk   (channel_clk[k]),
      .fab_clk       (fab_clk),
      .fab_rst_n     (fab_rst_n),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .clock_present (clock_present[k])
    );
  end

  // Channel hold requests
  // Enable and detector terms meet in one register, so the asynchronous
  // clears below see no glitch when both change in the same cycle.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      channel_held <= 4'hF;
    end else begin
      channel_held <= ~(channel_enable & clock_present);
    end
  end

  // Channel and FIFO read-side resets
  logic [3:0] request_n;

  // In test mode the request follows the reset pin, so a shifted hold
  // register never clears the synchronizers it drives.
  assign request_n = test_mode ? {4{rst_n}} : ~channel_held;

  for (genvar k = 0; k < 4; k++) begin : g_channel_reset
    reset_sync u_channel_reset (
      .clk        (channel_clk[k]),
      .request_n  (request_n[k]),
      .test_mode  (test_mode),
      .test_rst_n (rst_n),
      .reset_n    (channel_rst_n[k])
    );

    reset_sync u_read_reset (
      .clk        (fab_clk),
      .request_n  (request_n[k]),
      .test_mode  (test_mode),
      .test_rst_n (rst_n),
      .reset_n    (read_rst_n[k])
    );
  end

endmodule
