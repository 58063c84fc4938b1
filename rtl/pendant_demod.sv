// ============================================================================
// pendant_demod.sv : four-channel phase demodulator top level
// ============================================================================
module pendant_demod (
  input  logic         ch_clk0,
  input  logic         ch_clk1,
  input  logic         ch_clk2,
  input  logic         ch_clk3,
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic [11:0]  adc0_i,
  input  logic [11:0]  adc0_q,
  input  logic         fe0_marker,
  input  logic [1:0]   fe0_freq,
  input  logic [11:0]  adc1_i,
  input  logic [11:0]  adc1_q,
  input  logic         fe1_marker,
  input  logic [1:0]   fe1_freq,
  input  logic [11:0]  adc2_i,
  input  logic [11:0]  adc2_q,
  input  logic         fe2_marker,
  input  logic [1:0]   fe2_freq,
  input  logic [11:0]  adc3_i,
  input  logic [11:0]  adc3_q,
  input  logic         fe3_marker,
  input  logic [1:0]   fe3_freq,
  output logic [127:0] st_data,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [1:0]   st_chan,
  output logic [1:0]   st_freq,
  output logic         st_first,
  output logic         st_last,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // Clock roots
  logic [3:0] channel_clk;
  logic       fab_root;

  clock_mux u_clock_mux_ch0 (
    .func_clk  (ch_clk0),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (channel_clk[0])
  );

  clock_mux u_clock_mux_ch1 (
    .func_clk  (ch_clk1),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (channel_clk[1])
  );

  clock_mux u_clock_mux_ch2 (
    .func_clk  (ch_clk2),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (channel_clk[2])
  );

  clock_mux u_clock_mux_ch3 (
    .func_clk  (ch_clk3),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (channel_clk[3])
  );

  clock_mux u_clock_mux_fab (
    .func_clk  (fab_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (fab_root)
  );

  // Resets and clock detection
  logic       fab_rst_n;
  logic [3:0] channel_rst_n;
  logic [3:0] read_rst_n;
  logic [3:0] clock_present;
  logic [3:0] channel_held;
  logic [3:0] channel_enable;

  clock_reset_control u_clock_reset (
    .fab_clk        (fab_root),
    .channel_clk    (channel_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .channel_enable (channel_enable),
    .fab_rst_n      (fab_rst_n),
    .channel_rst_n  (channel_rst_n),
    .read_rst_n     (read_rst_n),
    .clock_present  (clock_present),
    .channel_held   (channel_held)
  );

  // Registers
  logic [3:0][2:0] cfg_avg_shift;
  logic [3:0][2:0] cfg_loop_shift;
  logic [3:0][7:0] sts_traces;
  logic [3:0][7:0] sts_ignored;
  logic [3:0]      sts_running;

  ahb_registers u_registers (
    .clk            (fab_root),
    .rst_n          (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .channel_enable (channel_enable),
    .cfg_avg_shift  (cfg_avg_shift),
    .cfg_loop_shift (cfg_loop_shift),
    .clock_present  (clock_present),
    .channel_held   (channel_held),
    .status_rst_n   (read_rst_n),
    .sts_traces     (sts_traces),
    .sts_ignored    (sts_ignored),
    .sts_running    (sts_running)
  );

  // Channel partitions
  logic [3:0][15:0] ph_data;
  logic [3:0]       ph_valid;
  logic [3:0]       ph_first;
  logic [3:0]       ph_last;
  logic [3:0][1:0]  ph_freq;

  demod_channel u_channel0 (
    .ch_clk         (channel_clk[0]),
    .rst_n          (channel_rst_n[0]),
    .adc_i          (adc0_i),
    .adc_q          (adc0_q),
    .fe_marker      (fe0_marker),
    .fe_freq        (fe0_freq),
    .ph_data        (ph_data[0]),
    .ph_valid       (ph_valid[0]),
    .ph_first       (ph_first[0]),
    .ph_last        (ph_last[0]),
    .ph_freq        (ph_freq[0]),
    .cfg_avg_shift  (cfg_avg_shift[0]),
    .cfg_loop_shift (cfg_loop_shift[0]),
    .sts_traces     (sts_traces[0]),
    .sts_ignored    (sts_ignored[0]),
    .sts_running    (sts_running[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  demod_channel u_channel1 (
    .ch_clk         (channel_clk[1]),
    .rst_n          (channel_rst_n[1]),
    .adc_i          (adc1_i),
    .adc_q          (adc1_q),
    .fe_marker      (fe1_marker),
    .fe_freq        (fe1_freq),
    .ph_data        (ph_data[1]),
    .ph_valid       (ph_valid[1]),
    .ph_first       (ph_first[1]),
    .ph_last        (ph_last[1]),
    .ph_freq        (ph_freq[1]),
    .cfg_avg_shift  (cfg_avg_shift[1]),
    .cfg_loop_shift (cfg_loop_shift[1]),
    .sts_traces     (sts_traces[1]),
    .sts_ignored    (sts_ignored[1]),
    .sts_running    (sts_running[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  demod_channel u_channel2 (
    .ch_clk         (channel_clk[2]),
    .rst_n          (channel_rst_n[2]),
    .adc_i          (adc2_i),
    .adc_q          (adc2_q),
    .fe_marker      (fe2_marker),
    .fe_freq        (fe2_freq),
    .ph_data        (ph_data[2]),
    .ph_valid       (ph_valid[2]),
    .ph_first       (ph_first[2]),
    .ph_last        (ph_last[2]),
    .ph_freq        (ph_freq[2]),
    .cfg_avg_shift  (cfg_avg_shift[2]),
    .cfg_loop_shift (cfg_loop_shift[2]),
    .sts_traces     (sts_traces[2]),
    .sts_ignored    (sts_ignored[2]),
    .sts_running    (sts_running[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  demod_channel u_channel3 (
    .ch_clk         (channel_clk[3]),
    .rst_n          (channel_rst_n[3]),
    .adc_i          (adc3_i),
    .adc_q          (adc3_q),
    .fe_marker      (fe3_marker),
    .fe_freq        (fe3_freq),
    .ph_data        (ph_data[3]),
    .ph_valid       (ph_valid[3]),
    .ph_first       (ph_first[3]),
    .ph_last        (ph_last[3]),
    .ph_freq        (ph_freq[3]),
    .cfg_avg_shift  (cfg_avg_shift[3]),
    .cfg_loop_shift (cfg_loop_shift[3]),
    .sts_traces     (sts_traces[3]),
    .sts_ignored    (sts_ignored[3]),
    .sts_running    (sts_running[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // The chains through the top logic are stitched in the layout
  assign scan_out[12:8] = 5'd0;

  // Gather and FIFO per channel
  logic [3:0]         word_valid;
  logic [3:0][131:0]  word;
  logic [3:0]         fifo_valid;
  logic [3:0]         fifo_next_valid_idle;
  logic [3:0]         fifo_next_valid_pop;
  logic [3:0][131:0]  fifo_word;
  logic [3:0]         fifo_pop;

  channel_gather u_gather0 (
    .clk        (channel_clk[0]),
    .rst_n      (channel_rst_n[0]),
    .scan_en    (scan_en),
    .ph_valid   (ph_valid[0]),
    .ph_data    (ph_data[0]),
    .ph_first   (ph_first[0]),
    .ph_last    (ph_last[0]),
    .ph_freq    (ph_freq[0]),
    .word_valid (word_valid[0]),
    .word       (word[0])
  );

  async_fifo u_fifo0 (
    .wr_clk   (channel_clk[0]),
    .wr_rst_n (channel_rst_n[0]),
    .scan_en  (scan_en),
    .wr_valid (word_valid[0]),
    .wr_data  (word[0]),
    .rd_clk   (fab_root),
    .rd_rst_n (read_rst_n[0]),
    .rd_valid           (fifo_valid[0]),
    .rd_next_valid_idle (fifo_next_valid_idle[0]),
    .rd_next_valid_pop  (fifo_next_valid_pop[0]),
    .rd_data  (fifo_word[0]),
    .rd_pop   (fifo_pop[0])
  );

  channel_gather u_gather1 (
    .clk        (channel_clk[1]),
    .rst_n      (channel_rst_n[1]),
    .scan_en    (scan_en),
    .ph_valid   (ph_valid[1]),
    .ph_data    (ph_data[1]),
    .ph_first   (ph_first[1]),
    .ph_last    (ph_last[1]),
    .ph_freq    (ph_freq[1]),
    .word_valid (word_valid[1]),
    .word       (word[1])
  );

  async_fifo u_fifo1 (
    .wr_clk   (channel_clk[1]),
    .wr_rst_n (channel_rst_n[1]),
    .scan_en  (scan_en),
    .wr_valid (word_valid[1]),
    .wr_data  (word[1]),
    .rd_clk   (fab_root),
    .rd_rst_n (read_rst_n[1]),
    .rd_valid           (fifo_valid[1]),
    .rd_next_valid_idle (fifo_next_valid_idle[1]),
    .rd_next_valid_pop  (fifo_next_valid_pop[1]),
    .rd_data  (fifo_word[1]),
    .rd_pop   (fifo_pop[1])
  );

  channel_gather u_gather2 (
    .clk        (channel_clk[2]),
    .rst_n      (channel_rst_n[2]),
    .scan_en    (scan_en),
    .ph_valid   (ph_valid[2]),
    .ph_data    (ph_data[2]),
    .ph_first   (ph_first[2]),
    .ph_last    (ph_last[2]),
    .ph_freq    (ph_freq[2]),
    .word_valid (word_valid[2]),
    .word       (word[2])
  );

  async_fifo u_fifo2 (
    .wr_clk   (channel_clk[2]),
    .wr_rst_n (channel_rst_n[2]),
    .scan_en  (scan_en),
    .wr_valid (word_valid[2]),
    .wr_data  (word[2]),
    .rd_clk   (fab_root),
    .rd_rst_n (read_rst_n[2]),
    .rd_valid           (fifo_valid[2]),
    .rd_next_valid_idle (fifo_next_valid_idle[2]),
    .rd_next_valid_pop  (fifo_next_valid_pop[2]),
    .rd_data  (fifo_word[2]),
    .rd_pop   (fifo_pop[2])
  );

  channel_gather u_gather3 (
    .clk        (channel_clk[3]),
    .rst_n      (channel_rst_n[3]),
    .scan_en    (scan_en),
    .ph_valid   (ph_valid[3]),
    .ph_data    (ph_data[3]),
    .ph_first   (ph_first[3]),
    .ph_last    (ph_last[3]),
    .ph_freq    (ph_freq[3]),
    .word_valid (word_valid[3]),
    .word       (word[3])
  );

  async_fifo u_fifo3 (
    .wr_clk   (channel_clk[3]),
    .wr_rst_n (channel_rst_n[3]),
    .scan_en  (scan_en),
    .wr_valid (word_valid[3]),
    .wr_data  (word[3]),
    .rd_clk   (fab_root),
    .rd_rst_n (read_rst_n[3]),
    .rd_valid           (fifo_valid[3]),
    .rd_next_valid_idle (fifo_next_valid_idle[3]),
    .rd_next_valid_pop  (fifo_next_valid_pop[3]),
    .rd_data  (fifo_word[3]),
    .rd_pop   (fifo_pop[3])
  );

  // Output stream
  stream_packer u_packer (
    .clk        (fab_root),
    .rst_n      (fab_rst_n),
    .scan_en    (scan_en),
    .fifo_valid           (fifo_valid),
    .fifo_next_valid_idle (fifo_next_valid_idle),
    .fifo_next_valid_pop  (fifo_next_valid_pop),
    .fifo_word  (fifo_word),
    .fifo_pop   (fifo_pop),
    .st_data    (st_data),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_chan    (st_chan),
    .st_freq    (st_freq),
    .st_first   (st_first),
    .st_last    (st_last)
  );

endmodule
