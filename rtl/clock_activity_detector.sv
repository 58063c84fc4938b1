// ============================================================================
// clock_activity_detector.sv : reports a running channel clock
// ============================================================================
module clock_activity_detector (
  input  logic channel_clk,
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic rst_n,
  input  logic test_mode,
  output logic clock_present
);

  // Divided copy of the channel clock
  logic       channel_rst_n;
  logic [1:0] divider;

  // The divider is cleared by the chip reset alone. Clearing it with the
  // channel reset would stop the copy while the detector waits for it.
  reset_sync u_divider_reset (
    .clk        (channel_clk),
    .request_n  (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .reset_n    (channel_rst_n)
  );

  // Its output changes every second channel cycle, so each level spans two
  // fab_clk samples and no change is missed with both clocks in phase.
  always_ff @(posedge channel_clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      divider <= 2'd0;
    end else begin
      divider <= divider + 2'd1;
    end
  end

  // Crossing into fab_clk
  logic divider_sync;
  logic divider_last;
  logic divider_change;

  sync_bits #(
    .WIDTH (1)
  ) u_divider_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (divider[1]),
    .q     (divider_sync)
  );

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      divider_last <= 1'b0;
    end else begin
      divider_last <= divider_sync;
    end
  end

  assign divider_change = divider_sync ^ divider_last;

  // Present after two changes, lost after eight quiet cycles
  logic       change_seen;
  logic [2:0] quiet_cycles;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      change_seen   <= 1'b0;
      clock_present <= 1'b0;
      quiet_cycles  <= 3'd0;
    end else if (divider_change) begin
      change_seen   <= 1'b1;
      clock_present <= clock_present | change_seen;
      quiet_cycles  <= 3'd0;
    end else if (quiet_cycles == 3'd7) begin
      change_seen   <= 1'b0;
      clock_present <= 1'b0;
    end else begin
      quiet_cycles  <= quiet_cycles + 3'd1;
    end
  end

endmodule
