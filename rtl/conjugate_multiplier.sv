// ============================================================================
// conjugate_multiplier.sv : sample times conjugate reference, two cycles
// ============================================================================
module conjugate_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [1:0]  in_freq,
  input  logic        in_ref_ok,
  input  logic        in_phase_ok,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [15:0] in_ref_i,
  input  logic [15:0] in_ref_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [1:0]  out_freq,
  output logic        out_ref_ok,
  output logic        out_phase_ok,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [7:0]  ref_i_high;
  logic signed [7:0]  ref_q_high;
  logic signed [8:0]  ref_i_low;
  logic signed [8:0]  ref_q_low;
  logic signed [20:0] real_high;
  logic signed [20:0] real_low;
  logic signed [20:0] imag_high;
  logic signed [20:0] imag_low;
  logic signed [28:0] real_sum;
  logic signed [28:0] imag_sum;
  logic               mid_valid;
  logic               mid_first;
  logic        [1:0]  mid_freq;
  logic               mid_ref_ok;
  logic               mid_phase_ok;

  // sat16 of the sum shifted right by twelve
  function automatic logic [15:0] saturate(input logic [28:0] sum);
    if (sum[28:27] == {2{sum[27]}}) begin
      return sum[27:12];
    end
    return sum[28] ? 16'h8000 : 16'h7fff;
  endfunction

  // Partial products
  // The reference is split into a signed high byte and an unsigned low byte
  // so that each cycle holds one 12x8 product sum.
  assign sample_i   = in_i;
  assign sample_q   = in_q;
  assign ref_i_high = in_ref_i[15:8];
  assign ref_q_high = in_ref_q[15:8];
  assign ref_i_low  = {1'b0, in_ref_i[7:0]};
  assign ref_q_low  = {1'b0, in_ref_q[7:0]};

  always_ff @(posedge clk) begin
    real_high <= sample_i * ref_i_high + sample_q * ref_q_high;
    real_low  <= sample_i * ref_i_low + sample_q * ref_q_low;
    imag_high <= sample_q * ref_i_high - sample_i * ref_q_high;
    imag_low  <= sample_q * ref_i_low - sample_i * ref_q_low;
  end

  // Sum, scale and saturate
  assign real_sum = {real_high, 8'h00} + {{8{real_low[20]}}, real_low};
  assign imag_sum = {imag_high, 8'h00} + {{8{imag_low[20]}}, imag_low};

  always_ff @(posedge clk) begin
    out_i <= saturate(real_sum);
    out_q <= saturate(imag_sum);
  end

  // Tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid    <= 1'b0;
      mid_first    <= 1'b0;
      mid_freq     <= '0;
      mid_ref_ok   <= 1'b0;
      mid_phase_ok <= 1'b0;
      out_valid    <= 1'b0;
      out_first    <= 1'b0;
      out_freq     <= '0;
      out_ref_ok   <= 1'b0;
      out_phase_ok <= 1'b0;
    end else begin
      mid_valid    <= in_valid;
      mid_first    <= in_first;
      mid_freq     <= in_freq;
      mid_ref_ok   <= in_ref_ok;
      mid_phase_ok <= in_phase_ok;
      out_valid    <= mid_valid;
      out_first    <= mid_first;
      out_freq     <= mid_freq;
      out_ref_ok   <= mid_ref_ok;
      out_phase_ok <= mid_phase_ok;
    end
  end

endmodule
