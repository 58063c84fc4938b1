// ============================================================================
// reference_dither_tb.sv : weak-bin convergence of the reference average
// ============================================================================
`timescale 1ns / 1ps

module reference_dither_tb;

  localparam int      BINS       = 2048;
  localparam int      WORDS      = BINS / 2;
  localparam realtime PERIOD     = 10.0;
  localparam int      FREQ       = 2;
  localparam int      WEAK       = 15;
  localparam int      PRIMING    = 4;

  // Reference units, 1/16 of an ADC count
  localparam int      TOLERANCE  = 1;

  // Weak bins in both halves of a memory word, two rising and one falling
  localparam int WEAK_BINS [3] = '{612, 1235, 1500};
  localparam int WEAK_SIGN [3] = '{1, 1, -1};

  // ==========================================================================
  // Unit under test and the reference memory of one frequency
  // ==========================================================================
  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  avg_shift;
  logic        in_valid;
  logic [10:0] in_bin;
  logic        in_first;
  logic        in_ref_ok;
  logic [11:0] in_sample_i;
  logic [11:0] in_sample_q;
  logic [15:0] in_ref_i;
  logic [15:0] in_ref_q;
  logic        out_valid;
  logic        out_first;
  logic [1:0]  out_freq;
  logic        out_ref_ok;
  logic        out_phase_ok;
  logic [11:0] out_sample_i;
  logic [11:0] out_sample_q;
  logic [15:0] out_ref_i;
  logic [15:0] out_ref_q;
  logic        write_request;
  logic [9:0]  write_addr;
  logic [1:0]  write_freq;
  logic [63:0] write_data;

  reference_update dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .avg_shift     (avg_shift),
    .in_valid      (in_valid),
    .in_bin        (in_bin),
    .in_first      (in_first),
    .in_freq       (2'(FREQ)),
    .in_ref_ok     (in_ref_ok),
    .in_phase_ok   (1'b0),
    .in_sample_i   (in_sample_i),
    .in_sample_q   (in_sample_q),
    .in_ref_i      (in_ref_i),
    .in_ref_q      (in_ref_q),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_freq      (out_freq),
    .out_ref_ok    (out_ref_ok),
    .out_phase_ok  (out_phase_ok),
    .out_sample_i  (out_sample_i),
    .out_sample_q  (out_sample_q),
    .out_ref_i     (out_ref_i),
    .out_ref_q     (out_ref_q),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_freq    (write_freq),
    .write_data    (write_data)
  );

  always #(PERIOD / 2.0) clk = !clk;

  logic [63:0] memory [WORDS];
  int          errors = 0;

  always @(posedge clk) begin
    if (write_request === 1'b1) begin
      if (write_freq !== 2'(FREQ)) begin
        errors++;
        $display("BENCH FAIL write to frequency %0d, expected %0d", write_freq, FREQ);
      end
      memory[write_addr] <= write_data;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  int unsigned noise = 32'h1D87_2B41;

  function automatic int stored_i(int bin);
    logic [63:0] word;
    word = memory[bin / 2];
    return (bin % 2 == 1) ? int'($signed(word[47:32])) : int'($signed(word[15:0]));
  endfunction

  function automatic int stored_q(int bin);
    logic [63:0] word;
    word = memory[bin / 2];
    return (bin % 2 == 1) ? int'($signed(word[63:48])) : int'($signed(word[31:16]));
  endfunction

  function automatic int weak_index(int bin);
    foreach (WEAK_BINS[w]) begin
      if (WEAK_BINS[w] == bin) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic void fail(string reason);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s", reason);
    end
  endfunction

  // One trace, back to back with the one before, so the dither register
  // steps 2,048 times between two updates of a bin, as in the channel.
  task automatic run_trace(bit primed, int weak_value);
    int          w;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    for (int b = 0; b < BINS; b++) begin
      w = weak_index(b);
      if (w >= 0) begin
        sample_i = 12'(WEAK_SIGN[w] * weak_value);
        sample_q = 12'(WEAK_SIGN[w] * weak_value);
      end else begin
        noise    = noise ^ (noise << 13);
        noise    = noise ^ (noise >> 17);
        noise    = noise ^ (noise << 5);
        sample_i = noise[11:0];
        sample_q = noise[27:16];
      end
      in_valid    = 1'b1;
      in_bin      = 11'(b);
      in_first    = (b == 0);
      in_ref_ok   = primed;
      in_sample_i = sample_i;
      in_sample_q = sample_q;
      in_ref_i    = primed ? 16'(stored_i(b)) : {sample_i, 4'b0000};
      in_ref_q    = primed ? 16'(stored_q(b)) : {sample_q, 4'b0000};
      @(posedge clk);
      #1;
    end
  endtask

  task automatic drain();
    in_valid = 1'b0;
    repeat (4) @(posedge clk);
    #1;
  endtask

  // ==========================================================================
  // Convergence at one shift
  // ==========================================================================
  // The last 2^k reference units before the target take about 2^k ln 2^k
  // updates on average, so 16 * 2^k updates leave more than twice the mean
  // at k = 3 and at k = 7.
  task automatic converge(int shift);
    int updates;
    int start;
    int target;
    int value_i;
    int value_q;
    int reached [3];

    updates = 16 << shift;
    $display("k = %0d: %0d weak bins stepped between -%0d and +%0d ADC counts, %0d updates, tolerance %0d",
             shift, $size(WEAK_BINS), WEAK, WEAK, updates, TOLERANCE);

    rst_n     = 1'b0;
    in_valid  = 1'b0;
    avg_shift = 3'(shift);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Priming stores the scaled start level, which then holds
    for (int t = 0; t < PRIMING; t++) begin
      run_trace(t > 0, -WEAK);
    end
    drain();
    foreach (WEAK_BINS[w]) begin
      start = -16 * WEAK * WEAK_SIGN[w];
      if (stored_i(WEAK_BINS[w]) != start || stored_q(WEAK_BINS[w]) != start) begin
        fail($sformatf("k = %0d bin %0d primed to (%0d, %0d), expected (%0d, %0d)", shift, WEAK_BINS[w],
                       stored_i(WEAK_BINS[w]), stored_q(WEAK_BINS[w]), start, start));
      end
      reached[w] = -1;
    end

    // Step to the other level; each update moves towards it, never past it
    for (int u = 1; u <= updates; u++) begin
      run_trace(1'b1, WEAK);
      foreach (WEAK_BINS[w]) begin
        start   = -16 * WEAK * WEAK_SIGN[w];
        target  = 16 * WEAK * WEAK_SIGN[w];
        value_i = stored_i(WEAK_BINS[w]);
        value_q = stored_q(WEAK_BINS[w]);
        if (value_i != value_q) begin
          fail($sformatf("k = %0d bin %0d update %0d: I %0d and Q %0d differ", shift, WEAK_BINS[w], u,
                         value_i, value_q));
        end
        if ((target - value_i) * WEAK_SIGN[w] < 0 || (value_i - start) * WEAK_SIGN[w] < 0) begin
          fail($sformatf("k = %0d bin %0d update %0d: %0d outside %0d to %0d", shift, WEAK_BINS[w], u,
                         value_i, start, target));
        end
        if (reached[w] < 0 && value_i - target <= TOLERANCE && target - value_i <= TOLERANCE
            && value_q - target <= TOLERANCE && target - value_q <= TOLERANCE) begin
          reached[w] = u;
        end
      end
    end
    drain();

    foreach (WEAK_BINS[w]) begin
      target  = 16 * WEAK * WEAK_SIGN[w];
      value_i = stored_i(WEAK_BINS[w]);
      value_q = stored_q(WEAK_BINS[w]);
      if (value_i - target <= TOLERANCE && target - value_i <= TOLERANCE
          && value_q - target <= TOLERANCE && target - value_q <= TOLERANCE) begin
        $display("  bin %4d: (%0d, %0d) after %0d updates, within %0d of (%0d, %0d) from update %0d",
                 WEAK_BINS[w], value_i, value_q, updates, TOLERANCE, target, target, reached[w]);
      end else begin
        fail($sformatf("k = %0d bin %0d: reference (%0d, %0d) after %0d updates, %0d short of (%0d, %0d)",
                       shift, WEAK_BINS[w], value_i, value_q, updates, (target - value_i) * WEAK_SIGN[w],
                       target, target));
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    in_valid    = 1'b0;
    in_bin      = '0;
    in_first    = 1'b0;
    in_ref_ok   = 1'b0;
    in_sample_i = '0;
    in_sample_q = '0;
    in_ref_i    = '0;
    in_ref_q    = '0;
    avg_shift   = 3'd3;

    converge(3);
    converge(7);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "reference average did not converge");
    end
  end

  initial begin
    #(60.0e6);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
