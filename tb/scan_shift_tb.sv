// ============================================================================
// scan_shift_tb.sv : shift test patterns through every scan chain
// ============================================================================
`timescale 1ns / 1ps

package scan_shift_pkg;
  bit shifting;
  bit capturing;
  int resets_seen;
  int capture_clears;
endpackage

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 13;
`else
  localparam int CHAINS = 2;
`endif
  localparam realtime HALF_PERIOD = 20.0;
  localparam int      MAX_LENGTH  = 4096;
`ifdef SCAN_SHIFT_TOP
  localparam int      REGIONS     = 12;
`else
  localparam int      REGIONS     = 3;
`endif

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
  // Reset release in test mode
  // ==========================================================================
  // shift_clk carries scan_clk, which stays low, with no edge, from 20 ns
  // before a rise of rst_n in test mode to 20 ns after it (interface
  // specification, section 8).
  localparam realtime RELEASE_QUIET = 20.0;

  realtime shift_edge_time   = -1.0e9;
  realtime test_release_time = -1.0e9;
  int      release_errors    = 0;

  always @(posedge rst_n) begin
    if (test_mode === 1'b1) begin
      test_release_time = $realtime;
      scan_low_before_release : assert (shift_clk === 1'b0 && $realtime - shift_edge_time >= RELEASE_QUIET)
        else begin
          release_errors++;
          $display("SCAN SHIFT FAIL rst_n rose in test mode with scan_clk running: %s",
                   $sformatf("scan_clk %b, last edge %0.1f ns before (t=%0.1f ns)", shift_clk,
                             $realtime - shift_edge_time, $realtime));
        end
    end
  end

  always @(shift_clk) begin
    scan_low_after_release : assert ($realtime - test_release_time >= RELEASE_QUIET)
      else begin
        release_errors++;
        $display("SCAN SHIFT FAIL rst_n rose in test mode with scan_clk running: %s",
                 $sformatf("scan_clk edge %0.1f ns after the rise (t=%0.1f ns)", $realtime - test_release_time,
                           $realtime));
      end
    shift_edge_time = $realtime;
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================
  int length [CHAINS];
  int cycles;
  logic [CHAINS-1:0] applied [$];
  logic [CHAINS-1:0] sampled [$];

  // Regional reset flops by chain and position, and chain contents by position
  int                  region_chain [$];
  int                  region_position [$];
  bit [MAX_LENGTH-1:0] contents [CHAINS];
  bit [MAX_LENGTH-1:0] unloaded [CHAINS];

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

  function automatic bit is_region(int chain, int position);
    foreach (region_chain[index]) begin
      if (region_chain[index] == chain && region_position[index] == position) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Load the contents with the region flops set to the given value, give one
  // capture edge with scan_en low, and unload. Position 0 is next to scan_in.
  task automatic load_capture_unload(bit region_value, int longest);
    int position;
    foreach (region_chain[index]) begin
      contents[region_chain[index]][region_position[index]] = region_value;
    end

    scan_shift_pkg::shifting = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      position = longest - 1 - cycle;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (position < length[chain]) ? contents[chain][position] : 1'b0;
      end
      #HALF_PERIOD shift_clk = 1'b1;
      #HALF_PERIOD shift_clk = 1'b0;
    end
    scan_shift_pkg::shifting = 1'b0;

    scan_shift_pkg::capturing = 1'b1;
    scan_en = 1'b0;
    #HALF_PERIOD shift_clk = 1'b1;
    #HALF_PERIOD shift_clk = 1'b0;
    scan_en = 1'b1;
    scan_shift_pkg::capturing = 1'b0;

    scan_shift_pkg::shifting = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          unloaded[chain][length[chain] - 1 - cycle] = scan_out[chain];
        end
      end
      #HALF_PERIOD shift_clk = 1'b1;
      #HALF_PERIOD shift_clk = 1'b0;
    end
    scan_shift_pkg::shifting = 1'b0;
  endtask

  initial begin
    logic [30:0] lfsr [CHAINS];
    bit [MAX_LENGTH-1:0] reference [CHAINS];
    bit [MAX_LENGTH-1:0] trial [CHAINS];
    bit [MAX_LENGTH-1:0] again [CHAINS];
    int unsigned pattern;
    int field;
    int pair [2];
    int differ;
    int unstable;
    int region_errors;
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
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL chain %0d has length %0d", chain, length[chain]);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 31'h1234567 + 31'(chain);
    end
    cycles = 4 * longest + 16;

    // Regional reset flops as +regions=CHAIN:POSITION,...
    if (!$value$plusargs("regions=%s", text)) begin
      $display("SCAN SHIFT FAIL no +regions given");
      $fatal(1);
    end
    field = 0;
    value = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == "," || text[index] == ":") begin
        pair[field] = value;
        value       = 0;
        if (index < text.len() && text[index] == ":") begin
          field = 1;
        end else begin
          if (field != 1 || pair[0] >= CHAINS || pair[1] >= length[pair[0]]) begin
            $display("SCAN SHIFT FAIL +regions=%s holds no valid chain position near character %0d", text, index);
            $fatal(1);
          end
          region_chain.push_back(pair[0]);
          region_position.push_back(pair[1]);
          field = 0;
        end
      end else if (text[index] >= "0" && text[index] <= "9") begin
        value = value * 10 + int'(text[index] - "0");
      end else begin
        $display("SCAN SHIFT FAIL +regions=%s is not a list of CHAIN:POSITION", text);
        $fatal(1);
      end
    end
    if (region_chain.size() != REGIONS) begin
      $display("SCAN SHIFT FAIL %0d regional reset flops given, expected %0d", region_chain.size(), REGIONS);
      $fatal(1);
    end

    // Clear through the test-mode reset bypass, then release for the shift
    // with the clock stopped low, 40 ns clear of its edges on either side
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b0;
    repeat (4) begin
      #HALF_PERIOD shift_clk = 1'b1;
      #HALF_PERIOD shift_clk = 1'b0;
    end
    #(2 * HALF_PERIOD);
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

    // Capture with the regional reset flops at 1 and at 0
    // The first load settles the macro outputs that the capture edge reads,
    // and a repeat of the reference load shows that the capture is
    // deterministic. In test mode the region flops feed nothing but the
    // bypassed reset multiplexers, so only their own positions may differ,
    // and each captures rst_n, which is 1.
    if (failures != 0) begin
      $display("SCAN CAPTURE FAIL not run, the chains do not shift");
    end else begin
      pattern = 32'h2F6E_2B1D;
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < length[chain]; position++) begin
          pattern = pattern ^ (pattern << 13);
          pattern = pattern ^ (pattern >> 17);
          pattern = pattern ^ (pattern << 5);
          contents[chain][position] = pattern[7];
        end
      end
      load_capture_unload(1'b1, longest);
      load_capture_unload(1'b1, longest);
      reference = unloaded;
      load_capture_unload(1'b0, longest);
      trial = unloaded;
      load_capture_unload(1'b1, longest);
      again = unloaded;

      differ        = 0;
      unstable      = 0;
      region_errors = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < length[chain]; position++) begin
          if (is_region(chain, position)) begin
            if (reference[chain][position] !== 1'b1 || trial[chain][position] !== 1'b1) begin
              region_errors++;
              $display("regional reset flop at chain %0d position %0d captured %b and %b, expected 1",
                       chain, position, reference[chain][position], trial[chain][position]);
            end
          end else begin
            if (again[chain][position] !== reference[chain][position]) begin
              unstable++;
            end
            if (trial[chain][position] !== reference[chain][position]) begin
              differ++;
              if (differ <= 20) begin
                $display("capture differs: chain %0d position %0d", chain, position);
              end
            end
          end
        end
      end
      $display("capture: %0d positions differ between region flops at 0 and at 1, %0d between two equal loads, %0d registers cleared",
               differ, unstable, scan_shift_pkg::capture_clears);
      if (differ == 0 && unstable == 0 && region_errors == 0 && scan_shift_pkg::capture_clears == 0) begin
        $display("SCAN CAPTURE PASS %0d regional reset flops at 0 and at 1", REGIONS);
      end else begin
        $display("SCAN CAPTURE FAIL");
        failures++;
      end
    end

    failures += release_errors;
    if (failures == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d cycles", CHAINS, cycles);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL %0d problems", failures);
      $fatal(1);
    end
  end

endmodule
