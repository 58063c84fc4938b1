// ============================================================================
// offset_loop.sv : pipelined offset tracking loop
// ============================================================================
module offset_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  loop_shift,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [1:0]  in_freq,
  input  logic        in_ref_ok,
  input  logic        in_phase_ok,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [1:0]  out_freq,
  output logic        out_phase_ok,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic        [15:0] theta;
  logic signed [9:0]  term;
  logic        [10:0] table_cosine;
  logic        [10:0] table_sine;
  logic        [1:0]  quadrant;
  logic        [10:0] cosine_magnitude;
  logic        [10:0] sine_magnitude;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic signed [7:0]  product_i_high;
  logic signed [7:0]  product_q_high;
  logic signed [8:0]  product_i_low;
  logic signed [8:0]  product_q_low;
  logic signed [20:0] real_high;
  logic signed [20:0] real_low;
  logic signed [20:0] imag_high;
  logic signed [20:0] imag_low;
  logic signed [28:0] real_sum;
  logic signed [28:0] imag_sum;
  logic signed [9:0]  error;
  logic               mid_valid;
  logic               mid_first;
  logic        [1:0]  mid_freq;
  logic               mid_ref_ok;
  logic               mid_phase_ok;
  logic               out_ref_ok;

  // sat16 of the sum shifted right by eleven
  function automatic logic [15:0] saturate(input logic [28:0] sum);
    if (sum[28:26] == {3{sum[26]}}) begin
      return sum[26:11];
    end
    return sum[28] ? 16'h8000 : 16'h7fff;
  endfunction

  // Loop timing
  // Theta, table, rotation, two multiply stages and the loop term form a
  // ring of exactly six registers, so the term of one bin first reaches the
  // rotation of the bin six cycles later. A register added to or taken from
  // the ring changes the channel's result.

  // Phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else begin
      theta <= theta + {{6{term[9]}}, term};
    end
  end

  // Sine and cosine lookup
  sincos_table u_table (
    .index  (theta[13:8]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    quadrant         <= theta[15:14];
    cosine_magnitude <= table_cosine;
    sine_magnitude   <= table_sine;
  end

  // Rotation register, quadrant restored
  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine <= $signed({1'b0, cosine_magnitude});
        sine   <= $signed({1'b0, sine_magnitude});
      end
      2'd1: begin
        cosine <= -$signed({1'b0, sine_magnitude});
        sine   <= $signed({1'b0, cosine_magnitude});
      end
      2'd2: begin
        cosine <= -$signed({1'b0, cosine_magnitude});
        sine   <= -$signed({1'b0, sine_magnitude});
      end
      default: begin
        cosine <= $signed({1'b0, sine_magnitude});
        sine   <= -$signed({1'b0, cosine_magnitude});
      end
    endcase
  end

  // Rotator partial products
  assign product_i      = in_i;
  assign product_q      = in_q;
  assign product_i_high = product_i[15:8];
  assign product_q_high = product_q[15:8];
  assign product_i_low  = {1'b0, product_i[7:0]};
  assign product_q_low  = {1'b0, product_q[7:0]};

  always_ff @(posedge clk) begin
    real_high <= product_i_high * cosine + product_q_high * sine;
    real_low  <= product_i_low * cosine + product_q_low * sine;
    imag_high <= product_q_high * cosine - product_i_high * sine;
    imag_low  <= product_q_low * cosine - product_i_low * sine;
  end

  // Rotator sum, scale and saturate
  assign real_sum = {real_high, 8'h00} + {{8{real_low[20]}}, real_low};
  assign imag_sum = {imag_high, 8'h00} + {{8{imag_low[20]}}, imag_low};

  always_ff @(posedge clk) begin
    out_i <= saturate(real_sum);
    out_q <= saturate(imag_sum);
  end

  // Error detector and loop filter
  // Only bins of a primed reference steer the loop. Every other cycle adds
  // zero, which also keeps unknown pipeline data out of theta.
  assign error = out_q[15:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
    end else if (out_valid & out_ref_ok) begin
      term <= error >>> loop_shift;
    end else begin
      term <= '0;
    end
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
