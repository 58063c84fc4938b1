// ============================================================================
// cordic_vectoring.sv : pipelined vectoring CORDIC, 16-bit phase
// ============================================================================
module cordic_vectoring #(
  parameter int STAGES = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [1:0]  in_freq,
  input  logic        in_phase_ok,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        early_valid,
  output logic        early_first,
  output logic        out_valid,
  output logic        out_first,
  output logic [1:0]  out_freq,
  output logic        out_phase_ok,
  output logic [15:0] out_angle
);

  // Tag word: valid, first, frequency index, phase_ok
  localparam int TAG_BITS = 5;

  localparam logic [15:0] ARCTANGENT [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  logic signed [19:0]         x     [STAGES-1];
  logic signed [19:0]         y     [STAGES];
  logic        [15:0]         angle [STAGES+1];
  logic        [TAG_BITS-1:0] tag   [STAGES+1];

  // Pre-rotation into the right half plane
  always_ff @(posedge clk) begin
    if (in_i[15]) begin
      x[0]     <= -$signed({{2{in_i[15]}}, in_i, 2'b00});
      y[0]     <= -$signed({{2{in_q[15]}}, in_q, 2'b00});
      angle[0] <= 16'h8000;
    end else begin
      x[0]     <= $signed({{2{in_i[15]}}, in_i, 2'b00});
      y[0]     <= $signed({{2{in_q[15]}}, in_q, 2'b00});
      angle[0] <= 16'h0000;
    end
  end

  // Vectoring stages
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic turn;

    assign turn = y[stage][19];

    always_ff @(posedge clk) begin
      if (turn) begin
        angle[stage+1] <= angle[stage] - ARCTANGENT[stage];
      end else begin
        angle[stage+1] <= angle[stage] + ARCTANGENT[stage];
      end
    end

    if (stage < STAGES - 1) begin : g_y
      always_ff @(posedge clk) begin
        if (turn) begin
          y[stage+1] <= y[stage] + (x[stage] >>> stage);
        end else begin
          y[stage+1] <= y[stage] - (x[stage] >>> stage);
        end
      end
    end

    if (stage < STAGES - 2) begin : g_x
      always_ff @(posedge clk) begin
        if (turn) begin
          x[stage+1] <= x[stage] - (y[stage] >>> stage);
        end else begin
          x[stage+1] <= x[stage] + (y[stage] >>> stage);
        end
      end
    end
  end

  // Tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index <= STAGES; index++) begin
        tag[index] <= '0;
      end
    end else begin
      tag[0] <= {in_valid, in_first, in_freq, in_phase_ok};
      for (int index = 1; index <= STAGES; index++) begin
        tag[index] <= tag[index-1];
      end
    end
  end

  // The phase memory is read three cycles ahead of the angle
  assign {early_valid, early_first} = tag[STAGES-3][4:3];

  assign {out_valid, out_first, out_freq, out_phase_ok} = tag[STAGES];
  assign out_angle = angle[STAGES];

endmodule
