// ============================================================================
// channel_input.sv : input registers at the channel pins
// ============================================================================
module channel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        fe_marker,
  input  logic [1:0]  fe_freq,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        marker,
  output logic [1:0]  freq
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= 1'b0;
    end else begin
      marker <= fe_marker;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= adc_i;
    sample_q <= adc_q;
    freq     <= fe_freq;
  end

endmodule
