// ============================================================================
// channel_output.sv : saturation and phase output registers
// ============================================================================
module channel_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_freq,
  input  logic [31:0] in_phase,
  output logic        ph_valid,
  output logic [15:0] ph_data,
  output logic        ph_first,
  output logic        ph_last,
  output logic [1:0]  ph_freq
);

  // sat16 of the phase shifted right by four
  function automatic logic [15:0] saturate(input logic [31:0] phase);
    if (phase[31:19] == {13{phase[19]}}) begin
      return phase[19:4];
    end
    return phase[31] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_valid <= 1'b0;
      ph_data  <= '0;
      ph_first <= 1'b0;
      ph_last  <= 1'b0;
      ph_freq  <= '0;
    end else begin
      ph_valid <= in_valid;
      ph_first <= in_first;
      ph_last  <= in_last;
      ph_freq  <= in_freq;
      if (in_valid) begin
        ph_data <= saturate(in_phase);
      end
    end
  end

endmodule
