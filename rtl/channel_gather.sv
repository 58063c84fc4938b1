// ============================================================================
// channel_gather.sv : packs eight channel phases into one word
// ============================================================================
module channel_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ph_valid,
  input  logic [15:0]  ph_data,
  input  logic         ph_first,
  input  logic         ph_last,
  input  logic [1:0]   ph_freq,
  output logic         word_valid,
  output logic [131:0] word
);

  // Slot of the incoming bin
  logic [2:0] slot;
  logic [2:0] write_slot;

  assign write_slot = ph_first ? 3'd0 : slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot       <= 3'd0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= ph_valid & (write_slot == 3'd7);
      if (ph_valid) begin
        slot <= write_slot + 3'd1;
      end
    end
  end

  // Phase slots, each behind its own clock gate
  logic [7:0][15:0] phase;
  logic [7:0]       slot_clk;

  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic [15:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (ph_valid & (write_slot == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      value <= ph_data;
    end

    assign phase[i] = value;
  end

  // Word flags
  logic       first;
  logic       last;
  logic [1:0] freq;

  always_ff @(posedge slot_clk[0]) begin
    first <= ph_first;
    freq  <= ph_freq;
  end

  always_ff @(posedge slot_clk[7]) begin
    last <= ph_last;
  end

  assign word = {last, first, freq, phase};

endmodule
