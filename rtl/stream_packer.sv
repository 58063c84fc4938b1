// ============================================================================
// stream_packer.sv : round-robin merge of the channel FIFOs
// ============================================================================
module stream_packer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        fifo_valid,
  input  logic [3:0]        fifo_next_valid_idle,
  input  logic [3:0]        fifo_next_valid_pop,
  input  logic [3:0][131:0] fifo_word,
  output logic [3:0]        fifo_pop,
  output logic [127:0]      st_data,
  output logic              st_valid,
  input  logic              st_ready,
  output logic [1:0]        st_chan,
  output logic [1:0]        st_freq,
  output logic              st_first,
  output logic              st_last
);

  function automatic logic [3:0] round_robin(input logic [3:0] valid, input logic [1:0] last);
    logic [3:0] choice;
    choice = 4'd0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (valid[last + 2'(offset)]) begin
        choice = 4'd0;
        choice[last + 2'(offset)] = 1'b1;
      end
    end
    return choice;
  endfunction

  // Round-robin choice, starting after the channel of the last word
  logic [3:0] grant;
  logic [3:0] grant_reg;
  logic [1:0] grant_chan;
  logic       grant_any;
  logic       load;
  logic       take;

  assign load = ~st_valid | st_ready;
  assign take = load & grant_any;

  // The choice is registered a cycle ahead, for both values of st_ready, so
  // the wide word select starts at a register. The mask drops a choice whose
  // FIFO has just been cleared by its channel reset.
  logic [3:0] next_valid_load;
  logic [1:0] next_last_load;
  logic [3:0] next_grant_load;
  logic [3:0] next_grant_hold;

  assign next_valid_load = (grant & fifo_next_valid_pop) | (~grant & fifo_next_valid_idle);
  assign next_last_load  = grant_any ? grant_chan : st_chan;
  assign next_grant_load = round_robin(next_valid_load, next_last_load);
  assign next_grant_hold = round_robin(fifo_next_valid_idle, st_chan);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_reg <= 4'd0;
    end else begin
      grant_reg <= load ? next_grant_load : next_grant_hold;
    end
  end

  assign grant      = grant_reg & fifo_valid;
  assign grant_any  = |grant;
  assign grant_chan = {grant[3] | grant[2], grant[3] | grant[1]};

  // Word select
  logic [131:0] word;

  always_comb begin
    word = '0;
    for (int k = 0; k < 4; k++) begin
      word = word | (fifo_word[k] & {132{grant[k]}});
    end
  end

  // Output register
  assign fifo_pop = grant & {4{load}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_chan  <= 2'd3;
    end else if (load) begin
      st_valid <= grant_any;
      if (grant_any) begin
        st_chan <= grant_chan;
      end
    end
  end

  logic word_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    {st_last, st_first, st_freq, st_data} <= word;
  end

endmodule
