// ============================================================================
// scan_shift_tb.sv : shift test patterns through every scan chain
// ============================================================================
`timescale 1ns / 1ps

package scan_shift_pkg;
  bit shifting;
  int resets_seen;
endpackage

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 13;
`else
  localparam int CHAINS = 2;
`endif
  localparam realtime HALF_PERIOD = 20.0;

  logic              shift_clk = 1'b0;
  logic              rst_n     = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design under test, functional clocks idle
  // ==========================================================================
`ifdef SCAN_SHIFT_TOP
  pendant_demod dut (
    .ch_clk0       (1'b0),
    .ch_clk1       (1'b0),
    .ch_clk2       (1'b0),
    .ch_clk3       (1'b0),
    .fab_clk       (1'b0),
    .rst_n         (rst_n),
    .adc0_i        (12'd0),
    .adc0_q        (12'd0),
    .fe0_marker    (1'b0),
    .fe0_freq      (2'd0),
    .adc1_i        (12'd0),
    .adc1_q        (12'd0),
    .fe1_marker    (1'b0),
    .fe1_freq      (2'd0),
    .adc2_i        (12'd0),
    .adc2_q        (12'd0),
    .fe2_marker    (1'b0),
    .fe2_freq      (2'd0),
    .adc3_i        (12'd0),
    .adc3_q        (12'd0),
    .fe3_marker    (1'b0),
    .fe3_freq      (2'd0),
    .st_data       (),
    .st_valid      (),
    .st_ready      (1'b1),
    .st_chan       (),
    .st_freq       (),
    .st_first      (),
    .st_last       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_clk      (shift_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  // The partition's clock pin carries scan_clk in shift
  demod_channel dut (
    .ch_clk         (shift_clk),
    .rst_n          (rst_n),
    .adc_i          (12'd0),
    .adc_q          (12'd0),
    .fe_marker      (1'b0),
    .fe_freq        (2'd0),
    .ph_data        (),
    .ph_valid       (),
    .ph_first       (),
    .ph_last        (),
    .ph_freq        (),
    .cfg_avg_shift  (3'd0),
    .cfg_loop_shift (3'd0),
    .sts_traces     (),
    .sts_ignored    (),
    .sts_running    (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================
  int length [CHAINS];
  int cycles;
  logic [CHAINS-1:0] applied [$];
  logic [CHAINS-1:0] sampled [$];

  // 0101..., its complement, then a pseudo-random tail that pins the delay
  function automatic bit pattern_bit(int chain_length, int cycle, logic [30:0] lfsr);
    if (cycle < chain_length) begin
      return cycle[0];
    end
    if (cycle < 2 * chain_length) begin
      return !cycle[0];
    end
    return lfsr[0];
  endfunction

  // Delay at which the output repeats the input over the whole run
  function automatic int measured_delay(int chain, logic [CHAINS-1:0] outputs [$],
                                       logic [CHAINS-1:0] inputs [$]);
    for (int delay = 1; delay + 64 < outputs.size(); delay++) begin
      bit match;
      match = 1'b1;
      for (int cycle = delay; cycle < outputs.size() && match; cycle++) begin
        match = outputs[cycle][chain] == inputs[cycle - delay][chain];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [30:0] lfsr [CHAINS];
    int longest;
    int failures;
    int count;
    int value;
    string text;

    // Lengths as +lengths=L0,L1,...
    if (!$value$plusargs("lengths=%s", text)) begin
      $display("SCAN SHIFT FAIL no +lengths given");
      $fatal(1);
    end
    count = 0;
    value = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (count < CHAINS) begin
          length[count] = value;
        end
        count++;
        value = 0;
      end else if (text[index] >= "0" && text[index] <= "9") begin
        value = value * 10 + int'(text[index] - "0");
      end else begin
        count = -CHAINS;
      end
    end
    if (count != CHAINS) begin
      $display("SCAN SHIFT FAIL +lengths=%s does not give %0d chain lengths", text, CHAINS);
      $fatal(1);
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN SHIFT FAIL chain %0d has length %0d", chain, length[chain]);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 31'h1234567 + 31'(chain);
    end
    cycles = 4 * longest + 16;

    // Clear through the test-mode reset bypass, then release for the shift
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b0;
    repeat (4) begin
      #HALF_PERIOD shift_clk = 1'b1;
      #HALF_PERIOD shift_clk = 1'b0;
    end
    rst_n = 1'b1;
    #HALF_PERIOD;
    scan_shift_pkg::shifting = 1'b1;

    // Shift: sample in the low phase, before the input changes
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sampled.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = pattern_bit(length[chain], cycle, lfsr[chain]);
      end
      applied.push_back(scan_in);
      #HALF_PERIOD shift_clk = 1'b1;
      #HALF_PERIOD shift_clk = 1'b0;
    end
    scan_shift_pkg::shifting = 1'b0;

    // Compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (sampled[cycle][chain] !== applied[cycle - length[chain]][chain]) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("chain %2d: length %0d, %0d bits out as shifted in", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        int delay;
        delay = measured_delay(chain, sampled, applied);
        if (delay > 0) begin
          $display("chain %2d: length %0d, %0d of %0d bits wrong, output repeats the input after %0d cycles",
                   chain, length[chain], errors, cycles - length[chain], delay);
        end else begin
          $display("chain %2d: length %0d, %0d of %0d bits wrong, output never repeats the input",
                   chain, length[chain], errors, cycles - length[chain]);
        end
        failures++;
      end
    end
    if (scan_shift_pkg::resets_seen != 0) begin
      $display("%0d registers were cleared during shift with rst_n high", scan_shift_pkg::resets_seen);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d cycles", CHAINS, cycles);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL %0d problems", failures);
      $fatal(1);
    end
  end

endmodule
