// ============================================================================
// reference_update.sv : slow reference average and pair write-back
// ============================================================================
module reference_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  avg_shift,
  input  logic        in_valid,
  input  logic [10:0] in_bin,
  input  logic        in_first,
  input  logic [1:0]  in_freq,
  input  logic        in_ref_ok,
  input  logic        in_phase_ok,
  input  logic [11:0] in_sample_i,
  input  logic [11:0] in_sample_q,
  input  logic [15:0] in_ref_i,
  input  logic [15:0] in_ref_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [1:0]  out_freq,
  output logic        out_ref_ok,
  output logic        out_phase_ok,
  output logic [11:0] out_sample_i,
  output logic [11:0] out_sample_q,
  output logic [15:0] out_ref_i,
  output logic [15:0] out_ref_q,
  output logic        write_request,
  output logic [9:0]  write_addr,
  output logic [1:0]  write_freq,
  output logic [63:0] write_data
);

  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic        [15:0] dither;
  logic        [6:0]  dither_mask;
  logic signed [17:0] dithered_i;
  logic signed [17:0] dithered_q;
  logic        [15:0] step_i;
  logic        [15:0] step_q;
  logic        [10:0] step_bin;
  logic        [15:0] average_i;
  logic        [15:0] average_q;
  logic        [31:0] even_word;
  logic        [31:0] odd_word;

  // Step towards the scaled sample
  assign difference_i = $signed({in_sample_i[11], in_sample_i, 4'b0000}) - $signed({in_ref_i[15], in_ref_i});
  assign difference_q = $signed({in_sample_q[11], in_sample_q, 4'b0000}) - $signed({in_ref_q[15], in_ref_q});

  // Dither
  // A 16-bit maximal-length register (x^16 + x^14 + x^13 + x^11 + 1) steps
  // once per bin. Its low k bits, added ahead of the shift, make the shift's
  // rounding unbiased, so that a reference reaches its target from either
  // side instead of stalling up to 2^k / 16 ADC counts short of it. The
  // feedback is the XNOR of the taps, whose one stuck state is all ones, so
  // that the register starts from zero like every other cleared flop (the
  // cell library has no flop with a preset).
  assign dither_mask = 7'((8'd1 << avg_shift) - 8'd1);
  assign dithered_i  = 18'(difference_i) + $signed({11'b0, dither[6:0] & dither_mask});
  assign dithered_q  = 18'(difference_q) + $signed({11'b0, dither[6:0] & dither_mask});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= '0;
    end else if (in_valid) begin
      dither <= {dither[14:0], ~(dither[15] ^ dither[13] ^ dither[12] ^ dither[10])};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_first    <= 1'b0;
      out_freq     <= '0;
      out_ref_ok   <= 1'b0;
      out_phase_ok <= 1'b0;
      step_bin     <= '0;
    end else begin
      out_valid    <= in_valid;
      out_first    <= in_first;
      out_freq     <= in_freq;
      out_ref_ok   <= in_ref_ok;
      out_phase_ok <= in_phase_ok;
      step_bin     <= in_bin;
    end
  end

  always_ff @(posedge clk) begin
    step_i       <= 16'(dithered_i >>> avg_shift);
    step_q       <= 16'(dithered_q >>> avg_shift);
    out_ref_i    <= in_ref_i;
    out_ref_q    <= in_ref_q;
    out_sample_i <= in_sample_i;
    out_sample_q <= in_sample_q;
  end

  // New reference, collected by pair
  // The average always fits in 16 bits, so the step and the sum are kept
  // modulo 2^16 although the step alone can need 17.
  assign average_i = out_ref_i + step_i;
  assign average_q = out_ref_q + step_q;

  always_ff @(posedge clk) begin
    if (out_valid & ~step_bin[0]) begin
      even_word <= {average_q, average_i};
    end
    if (out_valid & step_bin[0]) begin
      odd_word <= {average_q, average_i};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_addr    <= '0;
      write_freq    <= '0;
    end else begin
      write_request <= out_valid & step_bin[0];
      write_addr    <= step_bin[10:1];
      write_freq    <= out_freq;
    end
  end

  assign write_data = {odd_word, even_word};

endmodule
