// ============================================================================
// reset_x_tb.sv : four-state check for unknown control outputs
// ============================================================================
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int TRACE_BINS = 2048;
  localparam int TRACES     = 2;

  logic [3:0]   ch_clk   = '0;
  logic         fab_clk  = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n    = 1'b0;

  logic [3:0][11:0] adc_i;
  logic [3:0][11:0] adc_q;
  logic [3:0]       fe_marker;
  logic [3:0][1:0]  fe_freq;

  logic         ahb_hsel   = 1'b0;
  logic [7:0]   ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  wire  [127:0] st_data;
  wire          st_valid;
  wire  [1:0]   st_chan;
  wire  [1:0]   st_freq;
  wire          st_first;
  wire          st_last;
  wire  [12:0]  scan_out;

  // ==========================================================================
  // Clocks at 10 ns in unrelated phases, scan clock idle in function
  // ==========================================================================
  always #5.0 fab_clk = !fab_clk;
  initial begin
    #1.3 forever #5.0 ch_clk[0] = !ch_clk[0];
  end
  initial begin
    #2.9 forever #5.0 ch_clk[1] = !ch_clk[1];
  end
  initial begin
    #0.7 forever #5.0 ch_clk[2] = !ch_clk[2];
  end
  initial begin
    #4.1 forever #5.0 ch_clk[3] = !ch_clk[3];
  end
  always #20.0 scan_clk = !scan_clk;

  pendant_demod dut (
    .ch_clk0       (ch_clk[0]),
    .ch_clk1       (ch_clk[1]),
    .ch_clk2       (ch_clk[2]),
    .ch_clk3       (ch_clk[3]),
    .fab_clk       (fab_clk),
    .rst_n         (rst_n),
    .adc0_i        (adc_i[0]),
    .adc0_q        (adc_q[0]),
    .fe0_marker    (fe_marker[0]),
    .fe0_freq      (fe_freq[0]),
    .adc1_i        (adc_i[1]),
    .adc1_q        (adc_q[1]),
    .fe1_marker    (fe_marker[1]),
    .fe1_freq      (fe_freq[1]),
    .adc2_i        (adc_i[2]),
    .adc2_q        (adc_q[2]),
    .fe2_marker    (fe_marker[2]),
    .fe2_freq      (fe_freq[2]),
    .adc3_i        (adc_i[3]),
    .adc3_q        (adc_q[3]),
    .fe3_marker    (fe_marker[3]),
    .fe3_freq      (fe_freq[3]),
    .st_data       (st_data),
    .st_valid      (st_valid),
    .st_ready      (1'b1),
    .st_chan       (st_chan),
    .st_freq       (st_freq),
    .st_first      (st_first),
    .st_last       (st_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (13'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  bit checking;
  bit channels_enabled;
  int unknowns;
  int words;
  int bin_count [4];

  task automatic unknown(string what);
    unknowns++;
    if (unknowns <= 20) begin
      $display("%t unknown %s", $realtime, what);
    end
  endtask

  always @(negedge fab_clk) begin
    if (checking) begin
      if ($isunknown({st_valid, ahb_hreadyout, ahb_hresp})) begin
        unknown($sformatf("st_valid %b ahb_hreadyout %b ahb_hresp %b", st_valid, ahb_hreadyout, ahb_hresp));
      end
      if (st_valid === 1'b1 && $isunknown({st_chan, st_freq, st_first, st_last, st_data})) begin
        unknown($sformatf("stream word chan %b freq %b first %b last %b data %h",
                          st_chan, st_freq, st_first, st_last, st_data));
      end
      if (st_valid === 1'b1) begin
        words++;
      end
    end
  end

  // Partition outputs, each in its own clock
`define RESET_X_CHANNEL(K) \
  always @(negedge ch_clk[K]) begin \
    if (checking) begin \
      if ($isunknown({dut.u_channel``K``.ph_valid, dut.u_channel``K``.sts_running, \
                      dut.u_channel``K``.sts_traces, dut.u_channel``K``.sts_ignored})) begin \
        unknown($sformatf("channel %0d ph_valid %b sts_running %b sts_traces %b sts_ignored %b", K, \
                          dut.u_channel``K``.ph_valid, dut.u_channel``K``.sts_running, \
                          dut.u_channel``K``.sts_traces, dut.u_channel``K``.sts_ignored)); \
      end \
      if (dut.u_channel``K``.ph_valid === 1'b1) begin \
        bin_count[K]++; \
        if ($isunknown({dut.u_channel``K``.ph_data, dut.u_channel``K``.ph_first, \
                        dut.u_channel``K``.ph_last, dut.u_channel``K``.ph_freq})) begin \
          unknown($sformatf("channel %0d bin data %h first %b last %b freq %b", K, \
                            dut.u_channel``K``.ph_data, dut.u_channel``K``.ph_first, \
                            dut.u_channel``K``.ph_last, dut.u_channel``K``.ph_freq)); \
        end \
      end \
    end \
  end

  `RESET_X_CHANNEL(0)
  `RESET_X_CHANNEL(1)
  `RESET_X_CHANNEL(2)
  `RESET_X_CHANNEL(3)

  // ==========================================================================
  // AHB-Lite, one transfer at a time
  // ==========================================================================
  task automatic ahb_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge fab_clk);
    #1.0;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge fab_clk);
    #1.0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fab_clk);
      #1.0;
    end
    read_data = ahb_hrdata;
    if (!write && $isunknown(read_data)) begin
      unknown($sformatf("read data %h at address %h", read_data, address));
    end
  endtask

  // ==========================================================================
  // Stimulus: every channel runs traces back to back
  // ==========================================================================
  for (genvar k = 0; k < 4; k++) begin : g_source
    initial begin
      logic [23:0] noise;
      noise        = 24'h5a3c1 + 24'(k * 7919);
      fe_marker[k] = 1'b0;
      fe_freq[k]   = '0;
      adc_i[k]     = '0;
      adc_q[k]     = '0;
      wait (channels_enabled);
      repeat (80) @(posedge ch_clk[k]);
      for (int trace = 0; trace < TRACES; trace++) begin
        for (int bin = 0; bin < TRACE_BINS; bin++) begin
          #2.0;
          noise        = {noise[22:0], noise[23] ^ noise[22] ^ noise[21] ^ noise[16]};
          fe_marker[k] = bin == 0;
          fe_freq[k]   = 2'(trace + k);
          adc_i[k]     = noise[11:0];
          adc_q[k]     = noise[23:12];
          @(posedge ch_clk[k]);
        end
      end
      #2.0;
      fe_marker[k] = 1'b0;
    end
  end

  initial begin
    logic [31:0] data;

    // Hold reset, check from the third cycle of it
    repeat (3) @(posedge fab_clk);
    checking = 1'b1;
    repeat (20) @(posedge fab_clk);
    #1.0 rst_n = 1'b1;
    repeat (8) @(posedge fab_clk);

    ahb_transfer(1'b0, 8'h00, 32'h0, data);
    ahb_transfer(1'b1, 8'h04, 32'hf, data);
    channels_enabled = 1'b1;

    // Two traces, the pipeline's latency and the stream's drain
    repeat ((TRACES + 1) * TRACE_BINS) @(posedge fab_clk);
    for (int address = 'h00; address <= 'h44; address += 4) begin
      ahb_transfer(1'b0, 8'(address), 32'h0, data);
    end

    $display("stream words %0d, bins %0d %0d %0d %0d, unknown values %0d",
             words, bin_count[0], bin_count[1], bin_count[2], bin_count[3], unknowns);
    if (unknowns != 0) begin
      $display("RESET X FAIL %0d unknown values", unknowns);
      $fatal(1);
    end else if (words < TRACES * 256 * 4 || bin_count[0] < TRACES * TRACE_BINS || bin_count[1] < TRACES * TRACE_BINS
                 || bin_count[2] < TRACES * TRACE_BINS || bin_count[3] < TRACES * TRACE_BINS) begin
      $display("RESET X FAIL the traces did not all come out");
      $fatal(1);
    end else begin
      $display("RESET X PASS");
      $finish;
    end
  end

  initial begin
    #1ms;
    $display("RESET X FAIL time-out");
    $fatal(1);
  end

endmodule
