// ============================================================================
// slot_align.sv : memory slot toggle and trace alignment delay
// ============================================================================
module slot_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_marker,
  input  logic [1:0]  in_freq,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        frame_valid,
  input  logic [10:0] frame_bin,
  output logic        read_slot,
  output logic        out_marker,
  output logic [1:0]  out_freq,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  logic        delay;
  logic        delay_next;
  logic        started;
  logic        started_before;
  logic        busy;
  logic        start;
  logic        hold_marker;
  logic [1:0]  hold_freq;
  logic [11:0] hold_i;
  logic [11:0] hold_q;

  // Slot toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // Running test at this stage's input
  // The delay may change only at a marker that the framer will accept. The
  // framer's bin lags this input by two cycles plus the delay, so it is
  // compared with 2045 less the delay, and a marker accepted in the last one
  // or two cycles, not yet in the framer, counts as running. A marker that
  // will be ignored keeps the delay and meets the framer at the same bin.
  assign busy = started
              | (delay & started_before)
              | (frame_valid & (frame_bin <= (delay ? 11'd2044 : 11'd2045)));

  assign start = in_marker & ~busy;

  // Bin 0 must reach the framer in a read slot
  assign delay_next = start ? ~read_slot : delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay          <= 1'b0;
      started        <= 1'b0;
      started_before <= 1'b0;
      hold_marker    <= 1'b0;
      out_marker     <= 1'b0;
    end else begin
      delay          <= delay_next;
      started        <= start;
      started_before <= started;
      hold_marker    <= in_marker;
      out_marker     <= delay_next ? hold_marker : in_marker;
    end
  end

  always_ff @(posedge clk) begin
    hold_freq <= in_freq;
    hold_i    <= in_i;
    hold_q    <= in_q;
    out_freq  <= delay_next ? hold_freq : in_freq;
    out_i     <= delay_next ? hold_i : in_i;
    out_q     <= delay_next ? hold_q : in_q;
  end

endmodule
