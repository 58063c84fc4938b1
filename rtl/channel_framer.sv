// ============================================================================
// channel_framer.sv : trace framing, primed tags and status counters
// ============================================================================
module channel_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        marker,
  input  logic [1:0]  freq,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        frame_valid,
  output logic [10:0] frame_bin,
  output logic        frame_first,
  output logic [1:0]  frame_freq,
  output logic        frame_ref_ok,
  output logic        frame_phase_ok,
  output logic [11:0] frame_i,
  output logic [11:0] frame_q,
  output logic [7:0]  sts_traces,
  output logic [7:0]  sts_ignored,
  output logic        sts_running
);

  logic       running;
  logic       accept;
  logic       ignore;
  logic [3:0] primed_ref;
  logic       primed_phase;

  // Marker test
  assign running = frame_valid & (frame_bin != 11'd2047);
  assign accept  = marker & ~running;
  assign ignore  = marker & running;

  // Bin counter and trace tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid    <= 1'b0;
      frame_bin      <= '0;
      frame_first    <= 1'b0;
      frame_freq     <= '0;
      frame_ref_ok   <= 1'b0;
      frame_phase_ok <= 1'b0;
      primed_ref     <= '0;
      primed_phase   <= 1'b0;
    end else begin
      frame_valid <= accept | running;
      frame_first <= accept;
      if (accept) begin
        frame_bin        <= '0;
        frame_freq       <= freq;
        frame_ref_ok     <= primed_ref[freq];
        frame_phase_ok   <= primed_phase;
        primed_ref[freq] <= 1'b1;
        primed_phase     <= 1'b1;
      end else if (running) begin
        frame_bin <= frame_bin + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    frame_i <= sample_i;
    frame_q <= sample_q;
  end

  // Gray-coded event counters
  function automatic logic [7:0] gray_increment(input logic [7:0] gray);
    logic [7:0] count;

    count[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      count[bit_index] = count[bit_index+1] ^ gray[bit_index];
    end
    count = count + 8'd1;

    return count ^ (count >> 1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_traces  <= '0;
      sts_ignored <= '0;
    end else begin
      if (accept) begin
        sts_traces <= gray_increment(sts_traces);
      end
      if (ignore) begin
        sts_ignored <= gray_increment(sts_ignored);
      end
    end
  end

  assign sts_running = frame_valid;

endmodule
