// ============================================================================
// pendant_demod_tb.sv : self-checking testbench of the demodulator top
// ============================================================================
`timescale 1ns / 1ps

module pendant_demod_tb;

  import demod_model_pkg::*;

  localparam int          CHANNELS    = 4;
  localparam realtime     FAB_PERIOD  = 10.0;
  localparam realtime     SCAN_PERIOD = 40.0;
  localparam logic [31:0] ID_VALUE    = 32'h5044_4D31;

  localparam int PAT_TONE   = 0;
  localparam int PAT_RANDOM = 1;
  localparam int PAT_UNWRAP = 2;
  localparam int PAT_STEP   = 3;
  localparam int PAT_WEAK   = 4;
  localparam int PAT_TAIL   = 5;

  localparam int READY_ALWAYS = 0;
  localparam int READY_WORST  = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL  = 3;
  localparam int READY_LONG   = 4;

  localparam int CMD_TRACE  = 0;
  localparam int CMD_IDLE   = 1;
  localparam int CMD_SYNC   = 2;
  localparam int CMD_MARKER = 3;

  localparam int NO_GAP = 1000;

  // longer than the longest scan chain of the release (1,214 flops)
  localparam int SHIFT_CYCLES = 1300;

  // ==========================================================================
  // Records
  // ==========================================================================
  class trace_record;
    int           uid;
    int           chan;
    int           number;
    int           freq;
    logic [127:0] words [WORDS];
    realtime      last_sample [WORDS];
    int           delivered;
    bit           may_cut;
    bit           disturbed;
  endclass

  typedef struct {
    int  kind;
    int  freq;
    int  pattern;
    real turns;
    int  count;
    realtime after;
    int  ignore_from [2];
    int  ignore_to [2];
  } command_t;

  typedef struct {
    int      chan;
    int      uid;
    realtime appear;
    realtime sampled;
    bit      usable;
  } grant_t;

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [7:0]  addr;
    bit [2:0]  size;
    bit [2:0]  burst;
    bit [31:0] wdata;
    int        other_wait;
    bit        early;
    bit        expect_error;
  } ahb_op_t;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic          ch_clk [CHANNELS];
  logic          fab_clk;
  logic          scan_clk;
  logic          rst_n = 1'b1;
  logic [11:0]   adc_i [CHANNELS];
  logic [11:0]   adc_q [CHANNELS];
  logic          fe_marker [CHANNELS];
  logic [1:0]    fe_freq [CHANNELS];
  logic [127:0]  st_data;
  logic          st_valid;
  logic          st_ready;
  logic [1:0]    st_chan;
  logic [1:0]    st_freq;
  logic          st_first;
  logic          st_last;
  logic          ahb_hsel;
  logic [7:0]    ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic          ahb_hmastlock;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          test_mode = 1'b0;
  logic          scan_en;
  logic [12:0]   scan_in;
  logic [12:0]   scan_out;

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
    .st_ready      (st_ready),
    .st_chan       (st_chan),
    .st_freq       (st_freq),
    .st_first      (st_first),
    .st_last       (st_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string   test_name;
  int      errors = 0;
  bit      finished = 1'b0;
  realtime watchdog_ns = 2.0e6;

  // Bench timing follows scan_clk in test mode, where every domain of the
  // block runs on it, and the fixed windows below stretch with the period.
  logic    fab_tick;
  logic    ch_tick [CHANNELS];
  realtime tick_period      = FAB_PERIOD;
  realtime status_window    = 300.0;
  realtime count_window     = 150.0;
  realtime arbiter_slack    = 40.0;
  realtime word_latency_max = 3000.0;
  realtime progress_window  = 20000.0;

  // clocks
  realtime ch_period [CHANNELS] = '{default: 10.0};
  realtime ch_offset [CHANNELS] = '{default: 0.0};
  bit      ch_run [CHANNELS] = '{default: 1'b1};
  bit      ch_stopped [CHANNELS] = '{default: 1'b0};
  int      ch_pulses [CHANNELS] = '{default: 0};
  bit      clocks_started = 1'b0;
  bit      fab_run = 1'b1;
  bit      fab_stopped = 1'b0;
  bit      scan_run = 1'b1;
  bit      scan_stopped = 1'b0;
  int      scan_pulses = 0;
  longint  fab_cycle;

  // model and scoreboard
  demod_channel_model model [CHANNELS];
  trace_record        expected [CHANNELS][$];
  grant_t             grants [$];
  realtime            min_latency [int];
  int                 next_uid;
  int                 traces_checked [CHANNELS];
  int                 traces_cut [CHANNELS];
  int                 words_checked [CHANNELS];
  int                 cut_words [CHANNELS];
  realtime            max_latency [CHANNELS];
  int                 ph_scratch [BINS];
  int                 ph_flipped [BINS];

  // channel drivers
  command_t    commands [CHANNELS][$];
  command_t    current [CHANNELS];
  bit          current_valid [CHANNELS];
  int          drive_bin [CHANNELS];
  int          sample_bin [CHANNELS];
  bit          sample_marker [CHANNELS];
  int          sample_freq [CHANNELS];
  int          since_end [CHANNELS];
  int          sync_seen [CHANNELS];
  int          idle_left [CHANNELS];
  bit          abort [CHANNELS];
  int          trace_count [CHANNELS];
  longint      channel_edges [CHANNELS];
  int          position_trace [CHANNELS];
  int          position_bin [CHANNELS];
  bit          disturb [CHANNELS];
  bit          announce [CHANNELS];
  trace_record active_record [CHANNELS];
  int          trace_i [CHANNELS][BINS];
  int          trace_q [CHANNELS][BINS];
  int unsigned noise_state [CHANNELS];
  int unsigned bench_state;

  // slot alignment, known after a release in test mode
  bit          edges_known [CHANNELS];
  longint      edge_index [CHANNELS];
  longint      marker_edge [CHANNELS];
  int          trace_delay [CHANNELS];
  int          gaps_pending [CHANNELS][8][2];
  int          delay_shown [CHANNELS][2];

  // register and channel view
  bit      chip_in_reset;
  bit      rst_fell;
  bit [3:0] ctrl;
  int      cfg_avg [CHANNELS];
  int      cfg_loop [CHANNELS];
  int      setup_avg [CHANNELS];
  int      setup_loop [CHANNELS];
  longint  ctrl_set_cycle [CHANNELS];
  bit      present [CHANNELS];
  bit      held [CHANNELS];
  bit      running [CHANNELS];
  realtime status_change [CHANNELS];
  realtime release_time [CHANNELS];
  int      accepted_count [CHANNELS];
  int      accepted_prev [CHANNELS];
  int      ignored_count [CHANNELS];
  int      ignored_prev [CHANNELS];
  realtime count_change [CHANNELS];

  // stream monitor
  int           ready_mode;
  int           ready_phase;
  bit [15:0]    ready_history;
  int           ready_filled;
  int           ready_low_run;
  int           stall_channel;
  int           stall_left;
  int           long_channel;
  int           long_word;
  int           long_seen;
  int           long_cycles;
  int           long_left;
  bit           long_done;
  realtime      idle_ticks [$];
  event         stall_started;
  bit           judge = 1'b0;
  logic         cap_valid;
  logic [127:0] cap_data;
  logic [1:0]   cap_chan;
  logic [1:0]   cap_freq;
  logic         cap_first;
  logic         cap_last;
  bit           cap_ready;
  bit           word_shown;
  realtime      word_appear;
  realtime      last_progress;
  longint       handshakes;
  realtime      measure_from;
  realtime      measure_to;
  longint       measured_words;

  // bus master
  ahb_op_t ahb_ops [$];
  bit      ahb_active;
  int      long_stops_done;
  realtime event_time;
  int      ahb_transfers;
  int      ahb_error_responses;
  logic [31:0] status_log [$];
  realtime status_time [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string reason);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s (t=%0.1f ns)", reason, $realtime);
      $error("%s", reason);
    end
  endfunction

  function automatic void plan_error(string reason);
    fail({"bench plan: ", reason});
  endfunction

  // ==========================================================================
  // Random numbers (own generator, independent of the simulator's seeding)
  // ==========================================================================
  function automatic int unsigned mix32(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int bench_random(int modulus);
    return int'(next_random(bench_state) % modulus);
  endfunction

  function automatic int clip12(int value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic void make_trace(int k, int pattern, int number, int freq, real offset);
    int unsigned h;
    int          amplitude;
    real         turns;
    real         drift;
    int          noise_i;
    int          noise_q;
    for (int b = 0; b < BINS; b++) begin
      h       = mix32(32'(k * 7919 + b * 104729 + 1));
      noise_i = int'(next_random(noise_state[k]) % 9) - 4;
      noise_q = int'(next_random(noise_state[k]) % 9) - 4;
      case (pattern)
        PAT_RANDOM: begin
          trace_i[k][b] = int'(next_random(noise_state[k]) % 4096) - 2048;
          trace_q[k][b] = int'(next_random(noise_state[k]) % 4096) - 2048;
        end
        PAT_UNWRAP: begin
          if (b % 16 == 3) begin
            turns = 0.45 * number;
          end else if (b % 16 == 11) begin
            turns = -0.45 * number;
          end else begin
            turns = real'(h % 1024) / 1024.0;
          end
          trace_i[k][b] = clip12(round_nearest(1500.0 * $cos(2.0 * PI * turns)) + noise_i / 2);
          trace_q[k][b] = clip12(round_nearest(1500.0 * $sin(2.0 * PI * turns)) + noise_q / 2);
        end
        PAT_WEAK: begin
          amplitude     = 12 + int'(h % 8);
          turns         = real'(mix32(h) % 65536) / 65536.0;
          trace_i[k][b] = round_nearest(amplitude * $cos(2.0 * PI * turns));
          trace_q[k][b] = round_nearest(amplitude * $sin(2.0 * PI * turns));
        end
        PAT_TAIL: begin
          // Strong bins of the same phase in every trace, all but the last
          // six turned by the offset. The loop follows the turn, so the last
          // six bins leave large loop terms pending.
          amplitude = 1900 + int'(h % 140);
          turns     = real'(mix32(h) % 65536) / 65536.0;
          if (b < BINS - LOOP_DELAY) begin
            turns = turns + offset;
          end
          trace_i[k][b] = clip12(round_nearest(amplitude * $cos(2.0 * PI * turns)) + noise_i);
          trace_q[k][b] = clip12(round_nearest(amplitude * $sin(2.0 * PI * turns)) + noise_q);
        end
        PAT_STEP: begin
          // same phase per bin in every trace, turned as a whole by the offset
          amplitude     = 1700 + int'(h % 300);
          turns         = real'(mix32(h) % 65536) / 65536.0 + offset;
          trace_i[k][b] = clip12(round_nearest(amplitude * $cos(2.0 * PI * turns)) + noise_i);
          trace_q[k][b] = clip12(round_nearest(amplitude * $sin(2.0 * PI * turns)) + noise_q);
        end
        default: begin
          amplitude = 500 + int'(h % 1400);
          drift     = (real'(int'(mix32(h + 3) % 41)) - 20.0) * 0.001;
          turns     = real'(mix32(h) % 65536) / 65536.0 + drift * number + 0.17 * freq
                      + ((k == 0) ? 0.3 : 0.03) * number + 0.00004 * b * (number % 3);
          // a phase step in the last bins gives large loop terms that reach
          // the first bins of a following trace
          if (b >= BINS - 6) begin
            turns = turns + 0.15 * (number % 3);
          end
          trace_i[k][b] = clip12(round_nearest(amplitude * $cos(2.0 * PI * turns)) + noise_i);
          trace_q[k][b] = clip12(round_nearest(amplitude * $sin(2.0 * PI * turns)) + noise_q);
          if (b % 512 == 77) begin
            trace_i[k][b] = -2048;
            trace_q[k][b] = -2048;
          end
          if (b % 512 == 333) begin
            trace_i[k][b] = 2047;
            trace_q[k][b] = -2048;
          end
        end
      endcase
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // A stopped clock can give single pulses. In test mode the functional
  // clocks stay low.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel_clock
    initial begin
      ch_clk[k] = 1'b0;
      wait (clocks_started);
      #(1.0 + ch_offset[k]);
      while (!test_mode) begin
        while (!ch_run[k]) begin
          ch_stopped[k] = 1'b1;
          wait (ch_run[k] || ch_pulses[k] > 0);
          if (!ch_run[k]) begin
            ch_pulses[k]--;
            ch_clk[k] = 1'b1;
            #(ch_period[k] / 2.0);
            ch_clk[k] = 1'b0;
            #(ch_period[k] / 2.0);
          end
        end
        ch_stopped[k] = 1'b0;
        ch_clk[k]     = 1'b1;
        #(ch_period[k] / 2.0);
        ch_clk[k]     = 1'b0;
        #(ch_period[k] / 2.0);
      end
    end

    assign ch_tick[k] = test_mode ? scan_clk : ch_clk[k];
  end

  assign fab_tick = test_mode ? scan_clk : fab_clk;

  initial begin
    fab_clk = 1'b0;
    wait (clocks_started);
    #(1.0);
    forever begin
      while (test_mode || !fab_run) begin
        fab_stopped = 1'b1;
        wait (!test_mode && fab_run);
      end
      fab_stopped = 1'b0;
      fab_clk     = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk     = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // scan_clk runs free unless stopped, and a stopped scan_clk gives counted
  // pulses
  initial begin
    scan_clk = 1'b0;
    wait (clocks_started);
    #(3.0);
    forever begin
      while (!scan_run && scan_pulses == 0) begin
        scan_stopped = 1'b1;
        wait (scan_run || scan_pulses > 0);
      end
      if (!scan_run) begin
        scan_pulses--;
      end
      scan_stopped = 1'b0;
      scan_clk     = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk     = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  always @(posedge fab_tick) begin
    fab_cycle = fab_cycle + 1;
  end

  // ==========================================================================
  // Reset release in test mode
  // ==========================================================================
  // With test_mode at 1, scan_clk stays low, with no edge, from 20 ns before
  // a rise of rst_n to 20 ns after it (interface specification, section 8).
  // Every edge is also judged against the last release, so an edge in the
  // same time step as the rise fails whichever process runs first.
  localparam realtime RELEASE_QUIET = 20.0;

  realtime scan_edge_time    = -1.0e9;
  realtime test_release_time = -1.0e9;

  always @(posedge rst_n) begin
    if (test_mode === 1'b1) begin
      test_release_time = $realtime;
      scan_low_before_release : assert (scan_clk === 1'b0 && $realtime - scan_edge_time >= RELEASE_QUIET)
        else fail($sformatf("rst_n rose in test mode with scan_clk running: scan_clk %b, last edge %0.1f ns before",
                            scan_clk, $realtime - scan_edge_time));
    end
  end

  always @(scan_clk) begin
    scan_low_after_release : assert ($realtime - test_release_time >= RELEASE_QUIET)
      else fail($sformatf("rst_n rose in test mode with scan_clk running: scan_clk edge %0.1f ns after the rise",
                          $realtime - test_release_time));
    scan_edge_time = $realtime;
  end

  // ==========================================================================
  // Register and channel view
  // ==========================================================================
  function automatic void set_running(int k, bit value);
    if (running[k] != value) begin
      running[k]       = value;
      status_change[k] = $realtime;
    end
  endfunction

  function automatic void count_event(int k, bit accepted);
    accepted_prev[k] = accepted_count[k];
    ignored_prev[k]  = ignored_count[k];
    if (accepted) begin
      accepted_count[k] = (accepted_count[k] + 1) % 256;
    end else begin
      ignored_count[k] = (ignored_count[k] + 1) % 256;
    end
    count_change[k] = $realtime;
  endfunction

  // Every word not yet delivered may now be dropped; the records stay in
  // place until the channel's next accepted marker.
  function automatic void channel_hold(int k);
    for (int i = 0; i < expected[k].size(); i++) begin
      expected[k][i].may_cut = 1'b1;
    end
    commands[k].delete();
    current_valid[k]  = 1'b0;
    sync_seen[k]      = 0;
    abort[k]          = 1'b1;
    edges_known[k]    = 1'b0;
    model[k].reset();
    accepted_prev[k]  = accepted_count[k];
    ignored_prev[k]   = ignored_count[k];
    accepted_count[k] = 0;
    ignored_count[k]  = 0;
    count_change[k]   = $realtime;
    set_running(k, 1'b0);
  endfunction

  // In test mode only rst_n holds a channel (interface specification,
  // section 8).
  function automatic void update_held(int k);
    bit now_held;
    now_held = chip_in_reset || (!test_mode && (!ctrl[k] || !present[k]));
    if (now_held && !held[k]) begin
      channel_hold(k);
    end
    if (!now_held && held[k]) begin
      release_time[k] = (event_time >= 0.0) ? event_time : $realtime;
    end
    if (now_held != held[k]) begin
      status_change[k] = $realtime;
    end
    held[k] = now_held;
  endfunction

  function automatic bit cfg_accepted(int k);
    if (chip_in_reset || !ctrl[k]) begin
      return 1'b1;
    end
    if (fab_cycle == ctrl_set_cycle[k] + 1) begin
      return 1'b1;
    end
    if (fab_cycle <= ctrl_set_cycle[k] + 40) begin
      plan_error($sformatf("CFG%0d write too close to its enable", k));
      return 1'b1;
    end
    if ($realtime - status_change[k] < status_window) begin
      plan_error($sformatf("CFG%0d write while channel %0d changes state", k, k));
    end
    return !present[k];
  endfunction

  function automatic bit predict_error(ahb_op_t op);
    int k;
    if (op.size != 3'd2 || op.addr[1:0] != 2'b00) begin
      return 1'b1;
    end
    if (op.write && op.addr[3:0] == 4'h0 && op.addr >= 8'h10 && op.addr <= 8'h40) begin
      k = int'(op.addr[7:4]) - 1;
      return !cfg_accepted(k);
    end
    return 1'b0;
  endfunction

  function automatic void apply_write(bit [7:0] addr, bit [31:0] data);
    int k;
    bit [3:0] old_ctrl;
    if (addr == 8'h04) begin
      old_ctrl = ctrl;
      ctrl     = data[3:0];
      for (int c = 0; c < CHANNELS; c++) begin
        if (ctrl[c] && !old_ctrl[c]) begin
          ctrl_set_cycle[c] = fab_cycle;
        end
        update_held(c);
      end
    end else if (addr[3:0] == 4'h0 && addr >= 8'h10 && addr <= 8'h40) begin
      k           = int'(addr[7:4]) - 1;
      cfg_avg[k]  = int'(data[2:0]);
      cfg_loop[k] = int'(data[6:4]);
      model[k].configure(cfg_avg[k], cfg_loop[k]);
    end
  endfunction

  function automatic void check_count(int k, logic [31:0] data);
    bit recent;
    recent = ($realtime - count_change[k]) < count_window;
    if (data[31:16] !== 16'h0) begin
      fail($sformatf("COUNT%0d unused bits 0x%08h", k, data));
    end
    if (!(data[7:0] === 8'(accepted_count[k]) ||
          (recent && data[7:0] === 8'(accepted_prev[k])))) begin
      fail($sformatf("COUNT%0d accepted %0d, expected %0d", k, data[7:0], accepted_count[k]));
    end
    if (!(data[15:8] === 8'(ignored_count[k]) ||
          (recent && data[15:8] === 8'(ignored_prev[k])))) begin
      fail($sformatf("COUNT%0d ignored %0d, expected %0d", k, data[15:8], ignored_count[k]));
    end
  endfunction

  function automatic void check_status(logic [31:0] data);
    if (data[31:12] !== 20'h0) begin
      fail($sformatf("STATUS unused bits 0x%08h", data));
    end
    for (int k = 0; k < CHANNELS; k++) begin
      if ($realtime - status_change[k] >= status_window) begin
        if (data[k] !== present[k] || data[4+k] !== held[k] || data[8+k] !== running[k]) begin
          fail($sformatf("STATUS 0x%08h channel %0d: present %0b held %0b running %0b expected",
                         data, k, present[k], held[k], running[k]));
        end
      end
    end
  endfunction

  function automatic logic [31:0] register_value(bit [7:0] addr);
    int k;
    if (addr == 8'h00) begin
      return ID_VALUE;
    end
    if (addr == 8'h04) begin
      return {28'h0, ctrl};
    end
    if (addr[3:0] == 4'h0 && addr >= 8'h10 && addr <= 8'h40) begin
      k = int'(addr[7:4]) - 1;
      return {25'h0, 3'(cfg_loop[k]), 1'b0, 3'(cfg_avg[k])};
    end
    return 32'h0;
  endfunction

  function automatic void check_read(bit [7:0] addr, logic [31:0] data, bit early);
    logic [31:0] value;
    if (early) begin
      value = register_value(addr);
      if (data !== 32'h0 && data !== value) begin
        fail($sformatf("early read 0x%02h returned 0x%08h", addr, data));
      end
      return;
    end
    if (addr == 8'h08) begin
      check_status(data);
      status_log.push_back(data);
      status_time.push_back($realtime);
    end else if (addr[3:0] == 4'h4 && addr >= 8'h14 && addr <= 8'h44) begin
      check_count(int'(addr[7:4]) - 1, data);
    end else begin
      value = register_value(addr);
      if (data !== value) begin
        fail($sformatf("read 0x%02h returned 0x%08h, expected 0x%08h", addr, data, value));
      end
    end
  endfunction

  // ==========================================================================
  // Bus master
  // ==========================================================================
  function automatic bit transfer_to_us(ahb_op_t op);
    return op.sel && op.other_wait == 0 && op.trans[1];
  endfunction

  task automatic ahb_execute(bit immediate = 1'b0);
    ahb_op_t a_op;
    ahb_op_t d_op;
    ahb_op_t ended;
    bit      a_valid;
    bit      d_valid;
    bit      hready_prev;
    bit      hready_now;
    bit      first;
    int      error_stage;
    int      other_left;

    a_valid     = 1'b0;
    d_valid     = 1'b0;
    hready_prev = 1'b1;
    first       = 1'b1;
    error_stage = 0;
    other_left  = 0;
    ahb_active  = 1'b1;
    a_op        = make_op(1'b0, 8'h00, 32'h0);
    d_op        = a_op;
    if (!immediate) begin
      @(posedge fab_tick);
      #1;
    end
    forever begin
      // edge just passed
      if (!first && hready_prev) begin
        ended = d_op;
        if (a_valid && transfer_to_us(a_op) && !a_op.early) begin
          a_op.expect_error = predict_error(a_op);
        end
        if (d_valid && transfer_to_us(ended) && !ended.expect_error && ended.write && !ended.early) begin
          event_time = $realtime - 1.0;
          apply_write(ended.addr, ended.wdata);
          event_time = -1.0;
        end
        d_valid     = a_valid;
        d_op        = a_op;
        a_valid     = 1'b0;
        error_stage = 0;
        other_left  = d_op.other_wait;
      end
      first = 1'b0;

      // data phase response
      hready_now = 1'b1;
      if (d_valid && transfer_to_us(d_op)) begin
        if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
          fail("AHB response unknown");
        end else if (d_op.expect_error) begin
          if (error_stage == 0) begin
            if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
              fail($sformatf("AHB 0x%02h size %0d: first ERROR cycle missing (hreadyout %b hresp %b)",
                             d_op.addr, d_op.size, ahb_hreadyout, ahb_hresp));
            end
            error_stage = 1;
          end else begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
              fail($sformatf("AHB 0x%02h: second ERROR cycle wrong (hreadyout %b hresp %b)",
                             d_op.addr, ahb_hreadyout, ahb_hresp));
            end
            ahb_error_responses++;
          end
        end else begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            fail($sformatf("AHB 0x%02h %s: expected OKAY, got hreadyout %b hresp %b",
                           d_op.addr, d_op.write ? "write" : "read", ahb_hreadyout, ahb_hresp));
          end else if (!d_op.write) begin
            check_read(d_op.addr, ahb_hrdata, d_op.early);
          end
          ahb_transfers++;
        end
        hready_now = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;
      end else begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("AHB idle response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        end
        if (d_valid && other_left > 0) begin
          hready_now = 1'b0;
          other_left--;
        end
      end

      // next address phase
      if (!a_valid && ahb_ops.size() > 0) begin
        a_op    = ahb_ops.pop_front();
        a_valid = 1'b1;
      end
      if (a_valid) begin
        ahb_hsel   = a_op.sel;
        ahb_haddr  = a_op.addr;
        ahb_htrans = a_op.trans;
        ahb_hwrite = a_op.write;
        ahb_hsize  = a_op.size;
        ahb_hburst = a_op.burst;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_haddr  = 8'(bench_random(256));
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'(bench_random(2));
        ahb_hsize  = 3'd2;
        ahb_hburst = 3'd0;
      end
      ahb_hprot     = 4'(bench_random(16));
      ahb_hmastlock = 1'(bench_random(2));
      if (d_valid && d_op.write && transfer_to_us(d_op)) begin
        ahb_hwdata = d_op.wdata;
      end else begin
        ahb_hwdata = next_random(bench_state);
      end
      ahb_hready  = hready_now;
      hready_prev = hready_now;

      if (!a_valid && !d_valid) begin
        break;
      end
      @(posedge fab_tick);
      #1;
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_active = 1'b0;
  endtask

  function automatic ahb_op_t make_op(bit write, bit [7:0] addr, bit [31:0] wdata);
    ahb_op_t op;
    op.sel          = 1'b1;
    op.trans        = 2'b10;
    op.write        = write;
    op.addr         = addr;
    op.size         = 3'd2;
    op.burst        = 3'd0;
    op.wdata        = wdata;
    op.other_wait   = 0;
    op.early        = 1'b0;
    op.expect_error = 1'b0;
    return op;
  endfunction

  // Channel threads of one run may share the bus, one sequence at a time
  task automatic bus_wait();
    while (ahb_active) begin
      @(posedge fab_tick);
    end
  endtask

  task automatic ahb_write(bit [7:0] addr, bit [31:0] data);
    bus_wait();
    ahb_ops.push_back(make_op(1'b1, addr, data));
    ahb_execute();
  endtask

  task automatic ahb_read(bit [7:0] addr);
    bus_wait();
    ahb_ops.push_back(make_op(1'b0, addr, 32'h0));
    ahb_execute();
  endtask

  // STATUS in every cycle; the values are left in status_log, and the times
  // they were checked in status_time
  task automatic status_burst(int reads);
    bus_wait();
    status_log.delete();
    status_time.delete();
    for (int r = 0; r < reads; r++) begin
      ahb_ops.push_back(make_op(1'b0, 8'h08, 32'h0));
    end
    ahb_execute();
  endtask

  // idle response outside the master's sequences
  initial begin
    forever begin
      @(posedge fab_tick);
      #2;
      if (judge && !ahb_active && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("AHB idle response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // ==========================================================================
  // Channel drivers
  // ==========================================================================
  function automatic void drive_idle(int k, bit marker);
    adc_i[k]     = 12'(next_random(noise_state[k]));
    adc_q[k]     = 12'(next_random(noise_state[k]));
    fe_marker[k] = marker;
    fe_freq[k]   = 2'(next_random(noise_state[k]));
    sample_bin[k]    = -1;
    sample_marker[k] = marker;
  endfunction

  function automatic void drive_bin_values(int k, int b);
    bit marker;
    marker = (b == 0);
    for (int r = 0; r < 2; r++) begin
      if (current[k].ignore_from[r] > 0 && b >= current[k].ignore_from[r] && b <= current[k].ignore_to[r]) begin
        marker = 1'b1;
      end
    end
    adc_i[k]         = 12'(trace_i[k][b]);
    adc_q[k]         = 12'(trace_q[k][b]);
    fe_marker[k]     = marker;
    fe_freq[k]       = (b == 0) ? 2'(current[k].freq) : 2'(next_random(noise_state[k]));
    sample_bin[k]    = b;
    sample_marker[k] = marker;
    sample_freq[k]   = current[k].freq;
  endfunction

  function automatic void finalize_cut(int k);
    while (expected[k].size() > 0 && expected[k][0].may_cut) begin
      if (expected[k][0].delivered > 0) begin
        $display("  channel %0d trace %0d cut after %0d words", k, expected[k][0].number,
                 expected[k][0].delivered);
      end
      traces_cut[k]++;
      cut_words[k] += expected[k][0].delivered;
      void'(expected[k].pop_front());
    end
  endfunction

  function automatic void accept_trace(int k);
    trace_record        rec;
    demod_channel_model flipped;
    int                 gap;
    int                 delay;
    int                 loop_gap;
    int                 flipped_gap;
    bit                 pending;
    if (held[k]) begin
      plan_error($sformatf("marker on held channel %0d", k));
    end

    // Gap seen by the offset loop. A trace whose marker falls on an even
    // edge is delayed by one cycle (interface specification, sections 3.4
    // and 3.5). Where the edge numbering is not known, a short gap is
    // allowed only with no loop term pending, and any other gap is taken
    // as one of seven cycles, by which every term has reached theta.
    gap         = since_end[k];
    delay       = (edges_known[k] && edge_index[k] % 2 == 0) ? 1 : 0;
    pending     = 1'b0;
    loop_gap    = LOOP_DELAY + 1;
    flipped_gap = loop_gap;
    if (gap == 0) begin
      loop_gap = 0;
    end else if (gap < 8 && edges_known[k]) begin
      loop_gap    = gap + delay - trace_delay[k];
      flipped_gap = gap - delay + trace_delay[k];
      pending     = !model[k].loop_quiet();
    end else if (gap < 8 && !model[k].loop_quiet()) begin
      plan_error($sformatf("gap of %0d cycles on channel %0d", gap, k));
    end
    finalize_cut(k);
    rec           = new();
    rec.uid       = next_uid++;
    rec.chan      = k;
    rec.number    = trace_count[k];
    rec.freq      = sample_freq[k];
    rec.delivered = 0;
    rec.may_cut   = 1'b0;
    rec.disturbed = 1'b0;
    if (pending) begin
      gaps_pending[k][gap][delay]++;
      flipped = new model[k];
    end
    model[k].run_trace(rec.freq, loop_gap, trace_i[k], trace_q[k], ph_scratch);
    trace_delay[k] = delay;
    marker_edge[k] = edge_index[k];

    // the same trace on the opposite slot parity
    if (pending && gap % 2 == 1) begin
      flipped.run_trace(rec.freq, flipped_gap, trace_i[k], trace_q[k], ph_flipped);
      if (ph_flipped != ph_scratch) begin
        delay_shown[k][delay]++;
      end
    end
    for (int w = 0; w < WORDS; w++) begin
      for (int i = 0; i < 8; i++) begin
        rec.words[w][16*i +: 16] = 16'(ph_scratch[8*w+i]);
      end
      rec.last_sample[w] = 0.0;
    end
    expected[k].push_back(rec);
    active_record[k] = rec;
    if (announce[k]) begin
      $display("channel %0d restarted: trace %0d (freq %0d) accepted at %0.1f ns", k, rec.number, rec.freq,
               $realtime);
      announce[k] = 1'b0;
    end
    trace_count[k]++;
    count_event(k, 1'b1);
    set_running(k, 1'b1);
  endfunction

  function automatic bit sync_pending(int k);
    if (current_valid[k]) begin
      return current[k].kind == CMD_SYNC && $realtime >= current[k].after;
    end
    return commands[k].size() > 0 && commands[k][0].kind == CMD_SYNC && $realtime >= commands[k][0].after;
  endfunction

  function automatic void channel_sampled(int k);
    int b;
    channel_edges[k]++;
    if (edges_known[k]) begin
      edge_index[k]++;
    end
    if (abort[k]) begin
      abort[k]         = 1'b0;
      drive_bin[k]     = -1;
      since_end[k]     = NO_GAP;
      active_record[k] = null;
    end else if (sample_bin[k] >= 0) begin
      b                 = sample_bin[k];
      position_trace[k] = trace_count[k] - ((b == 0) ? 0 : 1);
      position_bin[k]   = b;
      if (b == 0) begin
        accept_trace(k);
      end else if (sample_marker[k]) begin
        count_event(k, 1'b0);
      end
      if (active_record[k] != null) begin
        if (b % 8 == 7) begin
          active_record[k].last_sample[b/8] = $realtime;
        end
        if (disturb[k]) begin
          active_record[k].disturbed = 1'b1;
        end
      end
      if (b == BINS - 1) begin
        since_end[k] = 0;
        set_running(k, 1'b0);
      end
    end else begin
      if (since_end[k] < NO_GAP) begin
        since_end[k]++;
      end
      if (sample_marker[k] && !held[k]) begin
        plan_error($sformatf("stray marker on running channel %0d", k));
      end
    end
    if (sync_pending(k)) begin
      sync_seen[k]++;
    end
  endfunction

  function automatic void channel_drive(int k);
    if (drive_bin[k] >= 0 && drive_bin[k] < BINS - 1) begin
      drive_bin[k]++;
      drive_bin_values(k, drive_bin[k]);
      return;
    end
    drive_bin[k] = -1;
    forever begin
      if (!current_valid[k]) begin
        if (commands[k].size() == 0) begin
          drive_idle(k, 1'b0);
          return;
        end
        current[k]       = commands[k].pop_front();
        current_valid[k] = 1'b1;
        idle_left[k]     = current[k].count;
      end
      case (current[k].kind)
        CMD_TRACE: begin
          make_trace(k, current[k].pattern, trace_count[k], current[k].freq, current[k].turns);
          drive_bin[k]     = 0;
          drive_bin_values(k, 0);
          current_valid[k] = 1'b0;
          return;
        end
        CMD_IDLE: begin
          if (idle_left[k] > 0) begin
            idle_left[k]--;
            drive_idle(k, 1'b0);
            return;
          end
          current_valid[k] = 1'b0;
        end
        CMD_SYNC: begin
          if (sync_seen[k] >= current[k].count - 1) begin
            sync_seen[k]     = 0;
            current_valid[k] = 1'b0;
          end else begin
            drive_idle(k, 1'b0);
            return;
          end
        end
        default: begin
          drive_idle(k, 1'b1);
          current_valid[k] = 1'b0;
          return;
        end
      endcase
    end
  endfunction

  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel_driver
    initial begin
      wait (clocks_started);
      drive_idle(k, 1'b0);
      forever begin
        @(posedge ch_tick[k]);
        channel_sampled(k);
        #1;
        channel_drive(k);
      end
    end
  end

  function automatic command_t make_command(int kind);
    command_t cmd;
    cmd.kind           = kind;
    cmd.freq           = 0;
    cmd.pattern        = PAT_TONE;
    cmd.turns          = 0.0;
    cmd.count          = 0;
    cmd.after          = 0.0;
    cmd.ignore_from[0] = 0;
    cmd.ignore_to[0]   = 0;
    cmd.ignore_from[1] = 0;
    cmd.ignore_to[1]   = 0;
    return cmd;
  endfunction

  function automatic void queue_trace(int k, int freq, int pattern);
    command_t cmd;
    cmd         = make_command(CMD_TRACE);
    cmd.freq    = freq;
    cmd.pattern = pattern;
    commands[k].push_back(cmd);
  endfunction

  function automatic void queue_step(int k, int freq, real turns);
    command_t cmd;
    cmd         = make_command(CMD_TRACE);
    cmd.freq    = freq;
    cmd.pattern = PAT_STEP;
    cmd.turns   = turns;
    commands[k].push_back(cmd);
  endfunction

  function automatic void queue_tail(int k, int freq, real turns);
    command_t cmd;
    cmd         = make_command(CMD_TRACE);
    cmd.freq    = freq;
    cmd.pattern = PAT_TAIL;
    cmd.turns   = turns;
    commands[k].push_back(cmd);
  endfunction

  function automatic void queue_trace_ignoring(int k, int freq, int from0, int to0, int from1, int to1);
    command_t cmd;
    cmd                = make_command(CMD_TRACE);
    cmd.freq           = freq;
    cmd.ignore_from[0] = from0;
    cmd.ignore_to[0]   = to0;
    cmd.ignore_from[1] = from1;
    cmd.ignore_to[1]   = to1;
    commands[k].push_back(cmd);
  endfunction

  function automatic void queue_idle(int k, int cycles);
    command_t cmd;
    cmd       = make_command(CMD_IDLE);
    cmd.count = cycles;
    commands[k].push_back(cmd);
  endfunction

  // the next command starts on the given channel edge at or after the time
  function automatic void queue_sync(int k, realtime after, int edge_number);
    command_t cmd;
    cmd       = make_command(CMD_SYNC);
    cmd.after = after;
    cmd.count = edge_number;
    commands[k].push_back(cmd);
  endfunction

  function automatic void queue_held_marker(int k);
    commands[k].push_back(make_command(CMD_MARKER));
  endfunction

  function automatic bit channel_busy(int k);
    return commands[k].size() > 0 || current_valid[k] || drive_bin[k] >= 0;
  endfunction

  task automatic wait_position(int k, int number, int bin);
    while (!(position_trace[k] > number || (position_trace[k] == number && position_bin[k] >= bin))) begin
      @(posedge fab_tick);
    end
  endtask

  task automatic wait_channels_idle();
    for (int k = 0; k < CHANNELS; k++) begin
      while (channel_busy(k)) begin
        @(posedge fab_tick);
      end
    end
  endtask

  // ==========================================================================
  // Stream monitor
  // ==========================================================================
  function automatic bit ready_next();
    bit value;
    int highs;
    case (ready_mode)
      READY_WORST: begin
        value       = (ready_phase >= 6);
        ready_phase = (ready_phase + 1) % 16;
      end
      READY_STALL: begin
        value = 1'b1;
        if (stall_left > 0) begin
          value = 1'b0;
          stall_left--;
        end else if (stall_channel >= 0 && $countones(ready_history) == 16 && st_valid === 1'b1
                     && st_chan === 2'(stall_channel)) begin
          value         = 1'b0;
          stall_left    = 5;
          stall_channel = -1;
          -> stall_started;
        end
      end
      READY_LONG: begin
        // one stall beyond the sink rules, from the word of channel
        // long_channel with index long_word in its trace; ready stays high
        // before and after it
        value = 1'b1;
        if (long_left > 0) begin
          value = 1'b0;
          long_left--;
          if (long_left == 0) begin
            long_done = 1'b1;
          end
        end else if (!long_done && long_channel >= 0 && judge && st_valid === 1'b1
                     && st_chan === 2'(long_channel) && word_appear == $realtime) begin
          long_seen++;
          if (long_seen == long_word + 1) begin
            value     = 1'b0;
            long_left = long_cycles - 1;
            $display("stall of %0d cycles beyond the sink rules from %0.1f ns, word %0d of channel %0d held",
                     long_cycles, $realtime, long_word, long_channel);
          end
        end
        if (!value || long_done) begin
          // the rules' windows restart after the deliberate stall
          ready_history = '1;
          ready_filled  = 0;
          ready_low_run = 0;
          return value;
        end
      end
      READY_RANDOM: begin
        highs = $countones(ready_history[14:0]);
        value = 1'b1;
        if (bench_random(100) < 35 && ready_low_run < 6 && (ready_filled < 15 || highs >= 10)) begin
          value = 1'b0;
        end
      end
      default: begin
        value = 1'b1;
      end
    endcase

    // sink rules of the stream
    ready_history = {ready_history[14:0], value};
    ready_low_run = value ? 0 : ready_low_run + 1;
    if (ready_filled < 16) begin
      ready_filled++;
    end
    sink_low_run : assert (ready_low_run <= 6)
      else fail("st_ready low for more than 6 cycles");
    sink_high_count : assert (ready_filled < 16 || $countones(ready_history) >= 10)
      else fail("st_ready high in fewer than 10 of 16 cycles");
    return value;
  endfunction

  function automatic void take_word(realtime appear);
    trace_record rec;
    int          c;
    int          w;
    int          lane;
    bit          match;
    grant_t      grant;
    realtime     latency;

    handshakes++;
    last_progress = $realtime;
    if ($realtime >= measure_from && $realtime < measure_to) begin
      measured_words++;
    end
    if ($isunknown({cap_chan, cap_freq, cap_first, cap_last}) || $isunknown(cap_data)) begin
      fail("stream word with unknown bits");
      return;
    end
    c = int'(cap_chan);
    forever begin
      if (expected[c].size() == 0) begin
        fail($sformatf("unexpected word on channel %0d (freq %0d first %0b last %0b)", c, cap_freq,
                       cap_first, cap_last));
        return;
      end
      rec = expected[c][0];
      w   = rec.delivered;
      if (rec.may_cut && w > 0 && cap_first) begin
        finalize_cut(c);
        continue;
      end
      match = cap_freq == 2'(rec.freq) && cap_first == (w == 0) && cap_last == (w == WORDS - 1)
              && cap_data == rec.words[w];
      if (!match && rec.may_cut && w == 0 && expected[c].size() > 1) begin
        traces_cut[c]++;
        void'(expected[c].pop_front());
        continue;
      end
      break;
    end

    if (!match) begin
      if (cap_freq != 2'(rec.freq) || cap_first != (w == 0) || cap_last != (w == WORDS - 1)) begin
        fail($sformatf("channel %0d trace %0d word %0d: freq/first/last %0d/%0b/%0b, expected %0d/%0b/%0b",
                       c, rec.number, w, cap_freq, cap_first, cap_last, rec.freq, w == 0, w == WORDS - 1));
      end
      for (lane = 0; lane < 8; lane++) begin
        if (cap_data[16*lane +: 16] != rec.words[w][16*lane +: 16]) begin
          fail($sformatf("channel %0d trace %0d (freq %0d) bin %0d: ph_data %0d, expected %0d",
                         c, rec.number, rec.freq, 8*w + lane, $signed(cap_data[16*lane +: 16]),
                         $signed(rec.words[w][16*lane +: 16])));
          break;
        end
      end
    end

    latency = $realtime - rec.last_sample[w];
    if (rec.last_sample[w] > 0.0) begin
      if (!rec.disturbed && latency > max_latency[c]) begin
        max_latency[c] = latency;
      end
      if (!rec.disturbed && latency > word_latency_max) begin
        fail($sformatf("channel %0d trace %0d word %0d delivered %0.1f ns after its last bin",
                       c, rec.number, w, latency));
      end
      if (!min_latency.exists(rec.uid) || appear - rec.last_sample[w] < min_latency[rec.uid]) begin
        min_latency[rec.uid] = appear - rec.last_sample[w];
      end
    end
    grant.chan    = c;
    grant.uid     = rec.uid;
    grant.appear  = appear;
    grant.sampled = rec.last_sample[w];
    grant.usable  = !rec.disturbed && rec.last_sample[w] > 0.0;
    grants.push_back(grant);

    rec.delivered++;
    words_checked[c]++;
    if (rec.delivered == WORDS) begin
      traces_checked[c]++;
      void'(expected[c].pop_front());
    end
  endfunction

  initial begin
    forever begin
      @(posedge fab_tick);
      #1;
      if (judge) begin
        if (!rst_fell && cap_valid === 1'b1 && cap_ready) begin
          take_word(word_appear);
          word_shown = 1'b0;
        end
        if (!rst_fell && rst_n && cap_valid === 1'b1 && !cap_ready) begin
          if (st_valid !== 1'b1 || st_data !== cap_data || st_chan !== cap_chan || st_freq !== cap_freq
              || st_first !== cap_first || st_last !== cap_last) begin
            fail("stream output changed while stalled");
          end
        end
        if ($isunknown(st_valid)) begin
          fail("st_valid unknown");
        end
        if (!rst_n && st_valid !== 1'b0) begin
          fail("st_valid during chip reset");
        end
        if (!rst_fell && rst_n && st_valid === 1'b0) begin
          idle_ticks.push_back($realtime);
        end
      end
      if (rst_fell) begin
        word_shown = 1'b0;
      end
      rst_fell  = 1'b0;
      cap_valid = st_valid;
      cap_data  = st_data;
      cap_chan  = st_chan;
      cap_freq  = st_freq;
      cap_first = st_first;
      cap_last  = st_last;
      if (judge && st_valid === 1'b1 && !word_shown) begin
        word_shown  = 1'b1;
        word_appear = $realtime;
      end
      cap_ready = ready_next();
      st_ready  = cap_ready;
    end
  end

  // ==========================================================================
  // Arbitration check
  // ==========================================================================
  // A channel skipped by the round-robin must have had no word waiting. A
  // word surely waits once its last bin is older than the trace's smallest
  // observed latency plus a margin for the crossing.
  function automatic void check_round_robin();
    int      next_grant [CHANNELS];
    int      next_of [];
    int      previous;
    int      current_chan;
    int      h;
    int      violations;
    grant_t  g;
    next_of = new[grants.size() * CHANNELS];
    for (int k = 0; k < CHANNELS; k++) begin
      next_grant[k] = -1;
    end
    for (int i = grants.size() - 1; i >= 0; i--) begin
      for (int k = 0; k < CHANNELS; k++) begin
        next_of[i * CHANNELS + k] = next_grant[k];
      end
      next_grant[grants[i].chan] = i;
    end
    violations = 0;
    for (int i = 1; i < grants.size(); i++) begin
      previous     = grants[i-1].chan;
      current_chan = grants[i].chan;
      for (int step = 1; step < CHANNELS; step++) begin
        int j;
        j = (previous + step) % CHANNELS;
        if (j == current_chan) begin
          break;
        end
        h = next_of[i * CHANNELS + j];
        if (h < 0) begin
          continue;
        end
        g = grants[h];
        if (!g.usable || !min_latency.exists(g.uid)) begin
          continue;
        end
        if (g.sampled + min_latency[g.uid] + arbiter_slack <= grants[i].appear - tick_period) begin
          violations++;
          if (violations <= 5) begin
            fail($sformatf("round-robin: word of channel %0d at %0.1f ns follows channel %0d while channel %0d waited since %0.1f ns",
                           current_chan, grants[i].appear, previous, j, g.sampled + min_latency[g.uid]));
          end
        end
      end
    end
  endfunction

  // A word that surely waits (as in the round-robin check) must not meet a
  // cycle with st_valid low before it appears: the round-robin rule names
  // the next word whenever a word waits (interface specification, section
  // 5.2), and the stream load sums one transfer in every cycle that
  // st_ready is high (design specification, section 4.2).
  function automatic void check_idle_cycles();
    int      violations;
    int      lo;
    int      hi;
    int      mid;
    realtime since;
    grant_t  g;
    violations = 0;
    for (int i = 0; i < grants.size(); i++) begin
      g = grants[i];
      if (!g.usable || !min_latency.exists(g.uid)) begin
        continue;
      end
      since = g.sampled + min_latency[g.uid] + arbiter_slack + tick_period;
      // first idle tick at or after since
      lo = 0;
      hi = idle_ticks.size();
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (idle_ticks[mid] < since) begin
          lo = mid + 1;
        end else begin
          hi = mid;
        end
      end
      if (lo < idle_ticks.size() && idle_ticks[lo] < g.appear) begin
        violations++;
        if (violations <= 5) begin
          fail($sformatf("stream idle at %0.1f ns while a word of channel %0d waited since %0.1f ns (shown at %0.1f ns)",
                         idle_ticks[lo], g.chan, since - tick_period, g.appear));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Resets and clock control
  // ==========================================================================
  task automatic chip_reset_assert();
    @(posedge fab_tick);
    #5;
    chip_reset_enter();
  endtask

  function automatic void chip_reset_enter();
    rst_n         = 1'b0;
    rst_fell      = 1'b1;
    chip_in_reset = 1'b1;
    ctrl          = 4'h0;
    for (int k = 0; k < CHANNELS; k++) begin
      cfg_avg[k]  = 3;
      cfg_loop[k] = 2;
      model[k].configure(3, 2);
      present[k]  = 1'b0;
      update_held(k);
      status_change[k] = $realtime;
    end
  endfunction

  // In test mode the next rising edge of scan_clk is edge 1 of every
  // channel (interface specification, section 3.5).
  function automatic void chip_release();
    rst_n         = 1'b1;
    chip_in_reset = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      present[k] = ch_run[k];
      update_held(k);
      status_change[k] = $realtime;
      edges_known[k]   = test_mode;
      edge_index[k]    = 0;
    end
  endfunction

  // In test mode rst_n rises only with scan_clk stopped low (interface
  // specification, section 8). It rises 40 ns after the last falling edge
  // and 40 ns before the first rising edge back, which is then edge 1.
  task automatic release_with_scan_clk_stopped();
    scan_run = 1'b0;
    wait (scan_stopped);
    #(SCAN_PERIOD / 2.0);
    chip_release();
    #(SCAN_PERIOD);
    scan_run = 1'b1;
  endtask

  task automatic chip_reset_release();
    @(posedge fab_tick);
    if (test_mode) begin
      release_with_scan_clk_stopped();
    end else begin
      #5;
      chip_release();
    end
  endtask

  task automatic bring_up(bit [3:0] mask);
    chip_reset_assert();
    repeat (30) @(posedge fab_tick);
    chip_reset_release();
    repeat (8) @(posedge fab_tick);
    for (int k = 0; k < CHANNELS; k++) begin
      if (setup_avg[k] != 3 || setup_loop[k] != 2) begin
        ahb_write(8'h10 + 8'(16 * k), {25'h0, 3'(setup_loop[k]), 1'b0, 3'(setup_avg[k])});
      end
    end
    ahb_write(8'h04, {28'h0, mask});
  endtask

  // restart after the stop, timed from the first missing edge; the next
  // marker lands 64 cycles after the first edge back
  task automatic stop_channel_clock(int k, realtime duration, bit long_stop, int follow_traces, int freq_base);
    realtime restart;
    ch_run[k] = 1'b0;
    wait (ch_stopped[k]);
    if (long_stop) begin
      present[k] = 1'b0;
      update_held(k);
    end else begin
      disturb[k] = 1'b1;
      if (active_record[k] != null) begin
        active_record[k].disturbed = 1'b1;
      end
    end
    #(duration);
    restart = $realtime;
    if (long_stop) begin
      announce[k] = 1'b1;
      queue_sync(k, restart, 65);
      for (int n = 0; n < follow_traces; n++) begin
        queue_trace(k, (freq_base + n) % FREQS, PAT_TONE);
      end
      present[k] = 1'b1;
      update_held(k);
    end
    ch_run[k] = 1'b1;
    $display("channel %0d clock stopped for %0.0f ns at %0.1f ns, restarted at %0.1f ns%s", k, duration,
             restart - duration, restart, long_stop ? ", marker due 64 cycles after the first edge" : " (pause)");
    if (!long_stop) begin
      wait_position(k, position_trace[k] + 1, 0);
      disturb[k] = 1'b0;
    end
  endtask

  function automatic void others_running(int k, string what);
    for (int j = 0; j < CHANNELS; j++) begin
      if (j != k && !running[j]) begin
        plan_error($sformatf("channel %0d idle during %s on channel %0d", j, what, k));
      end
    end
  endfunction

  // ==========================================================================
  // Stops near the detector's loss time
  // ==========================================================================
  // A 30 ns stop, below the detector's 40 ns bound, with the enable left set.
  // STATUS must show the channel present, enabled and running throughout,
  // and the trace must run on over the stop.
  task automatic stop_unreported(int k);
    others_running(k, "a 30 ns stop");
    fork
      stop_channel_clock(k, 30.0, 1'b0, 0, 0);
      begin
        wait (ch_stopped[k]);
        status_burst(24);
        foreach (status_log[r]) begin
          if (status_log[r][k] !== 1'b1 || status_log[r][4+k] !== 1'b0 || status_log[r][8+k] !== 1'b1) begin
            fail($sformatf("channel %0d: STATUS 0x%08h in read %0d of a 30 ns stop shows a loss or reset",
                           k, status_log[r], r));
          end
        end
        $display("channel %0d: %0d STATUS reads over a 30 ns stop, none shows a loss", k, status_log.size());
      end
    join
    repeat (30) @(posedge fab_tick);
    ahb_read(8'h14 + 8'(16 * k));
  endtask

  // A stop inside a cleared enable: reset by the enable, then a marker 64
  // cycles after the enable returns. A stop between the detector's 40 ns and
  // 120 ns bounds may or may not be reported, and the restart must not
  // depend on which. One frequency follows three times, weak and then strong
  // twice. The third trace's products rest on a small reference that the
  // second averaged with the dither from reset, so at k = 7 its phases show
  // the dither's state.
  task automatic stop_disabled(int k, int freq, realtime duration);
    bit    lost;
    string report;
    others_running(k, $sformatf("a disabled %0.0f ns stop", duration));
    ahb_write(8'h04, {28'h0, ctrl & ~(4'b1 << k)});
    repeat (4) @(posedge fab_tick);
    ch_run[k] = 1'b0;
    wait (ch_stopped[k]);
    #(duration);
    ch_run[k] = 1'b1;

    // The STATUS reads make up the four-cycle wait after the restart, and
    // the enable write follows in the same sequence, while the detector may
    // still report the clock lost.
    bus_wait();
    status_log.delete();
    for (int r = 0; r < 4; r++) begin
      ahb_ops.push_back(make_op(1'b0, 8'h08, 32'h0));
    end
    ahb_ops.push_back(make_op(1'b1, 8'h04, {28'h0, ctrl | (4'b1 << k)}));
    ahb_execute();
    lost = 1'b0;
    foreach (status_log[r]) begin
      if (status_log[r][k] !== 1'b1) begin
        lost = 1'b1;
      end
    end
    if (lost && duration <= 40.0) begin
      fail($sformatf("channel %0d: STATUS after a disabled %0.0f ns stop shows the clock lost", k, duration));
    end
    report = lost ? "reported" : "not reported";
    $display("channel %0d clock stopped for %0.0f ns with its enable cleared, loss %s, enabled at %0.1f ns", k,
             duration, report, release_time[k]);
    announce[k] = 1'b1;
    queue_sync(k, release_time[k] + 0.001, 64);
    queue_trace(k, freq, PAT_WEAK);
    queue_trace(k, freq, PAT_TONE);
    queue_trace(k, freq, PAT_TONE);
  endtask

  // A 150 ns stop, beyond the detector's 120 ns bound, with the enable left
  // set. Some STATUS read must show the clock lost and the channel held.
  task automatic stop_reported(int k, int follow_traces, int freq_base);
    bit lost;
    others_running(k, "a 150 ns stop");
    fork
      stop_channel_clock(k, 150.0, 1'b1, follow_traces, freq_base);
      begin
        wait (ch_stopped[k]);
        status_burst(32);
      end
    join
    lost = 1'b0;
    foreach (status_log[r]) begin
      if (status_log[r][k] === 1'b0 && status_log[r][4+k] === 1'b1) begin
        lost = 1'b1;
      end
    end
    if (!lost) begin
      fail($sformatf("channel %0d: no STATUS read over a 150 ns stop shows the clock lost", k));
    end else if (status_log[$][k] !== 1'b1) begin
      fail($sformatf("channel %0d: clock still reported lost in the last STATUS read after a 150 ns stop", k));
    end else begin
      $display("channel %0d: STATUS over a 150 ns stop shows the clock lost and back", k);
    end
  endtask

  // ==========================================================================
  // Stops with the enable set again before the clock returns
  // ==========================================================================
  // The channel is then released when its clock returns, and takes the marker
  // 64 cycles after the first edge back (interface specification, section
  // 6.4). Each channel is stopped only once its last trace has left the
  // stream, so that the enable's reset drops none of its words.
  task automatic wait_drained(int k);
    while (channel_busy(k) || expected[k].size() > 0) begin
      @(posedge fab_tick);
    end
  endtask

  // A stop of 150 ns or more, beyond the detector's 120 ns bound, with the
  // enable cleared before it and set again once STATUS shows the clock lost.
  // The detector then releases the channel when the clock returns.
  task automatic stop_enabled_reported(int k, int freq);
    realtime stopped;
    realtime lost_at;
    realtime enabled_by;
    realtime restart;
    realtime first_edge;
    realtime present_bound;
    realtime held_bound;
    realtime since;
    realtime shown;
    bit      lost;
    int      number;
    others_running(k, "a 150 ns stop with the enable set during it");

    // enable cleared, then the stop
    ahb_write(8'h04, {28'h0, ctrl & ~(4'b1 << k)});
    repeat (4) @(posedge fab_tick);
    ch_run[k] = 1'b0;
    wait (ch_stopped[k]);
    stopped          = $realtime;
    present[k]       = 1'b0;
    status_change[k] = $realtime;
    update_held(k);

    // STATUS in every cycle until a read shows the loss, then the enable.
    // Each transfer is queued a cycle ahead, once the data of the read before
    // it has been checked.
    bus_wait();
    status_log.delete();
    status_time.delete();
    ahb_ops.push_back(make_op(1'b0, 8'h08, 32'h0));
    fork
      ahb_execute();
      begin
        forever begin
          @(posedge fab_tick);
          #2;
          lost = status_log.size() > 0 && status_log[$][k] === 1'b0;
          if (lost || $realtime >= stopped + status_window) begin
            break;
          end
          ahb_ops.push_back(make_op(1'b0, 8'h08, 32'h0));
        end
        ahb_ops.push_back(make_op(1'b1, 8'h04, {28'h0, ctrl | (4'b1 << k)}));
      end
    join
    enabled_by = $realtime - stopped;
    lost_at    = -1.0;
    foreach (status_log[r]) begin
      if (status_log[r][4+k] !== 1'b1) begin
        fail($sformatf("channel %0d: STATUS 0x%08h with the enable cleared shows the channel out of reset",
                       k, status_log[r]));
      end
      if (lost_at < 0.0 && status_log[r][k] === 1'b0) begin
        lost_at = status_time[r] - stopped;
      end
    end
    if (!lost) begin
      fail($sformatf("channel %0d: no STATUS read within %0.0f ns of the stop shows the clock lost", k,
                     status_window));
    end

    // The loss may show as late as the detector's bound allows, so the clock
    // stays stopped for a cycle after the enable write, and 150 ns at least.
    restart = stopped + 150.0;
    if (restart < $realtime + FAB_PERIOD) begin
      restart = $realtime + FAB_PERIOD;
    end
    #(restart - $realtime);

    // clock back
    number      = trace_count[k];
    announce[k] = 1'b1;
    queue_sync(k, $realtime, 65);
    queue_trace(k, freq, PAT_TONE);
    present[k] = 1'b1;
    update_held(k);
    ch_run[k]  = 1'b1;
    first_edge = $realtime;
    $display("channel %0d clock stopped for %0.0f ns with its enable cleared, loss shown %0.0f ns and enable set by %0.0f ns into the stop, restarted at %0.1f ns",
             k, first_edge - stopped, lost_at, enabled_by, first_edge);

    // STATUS bounds from the first edge back: the copy changes twice within
    // four channel cycles, its synchronizer flops and the detector take
    // three fab_clk cycles, and STATUS lags by up to four (interface
    // specification, sections 6.3 and 7.2). The channel's reset release adds
    // a synchronizer and the regional flop, four channel cycles with the
    // phase (sections 3.5 and 7.3). With 10 ns clocks the clock shows present
    // by 110 ns and the channel out of reset by 150 ns.
    present_bound = 4.0 * ch_period[k] + 7.0 * FAB_PERIOD;
    held_bound    = present_bound + 4.0 * ch_period[k];
    status_burst(int'((status_window + 40.0) / FAB_PERIOD));
    shown = -1.0;
    foreach (status_log[r]) begin
      since = status_time[r] - first_edge;
      if (shown < 0.0 && status_log[r][k] === 1'b1 && status_log[r][4+k] === 1'b0) begin
        shown = since;
      end
      if (since >= present_bound && status_log[r][k] !== 1'b1) begin
        fail($sformatf("channel %0d: STATUS 0x%08h %0.0f ns after the first edge back shows the clock lost",
                       k, status_log[r], since));
      end
      if (since >= held_bound && status_log[r][4+k] !== 1'b0) begin
        fail($sformatf("channel %0d: STATUS 0x%08h %0.0f ns after the first edge back shows the channel held",
                       k, status_log[r], since));
      end
    end
    $display("channel %0d: STATUS shows the clock present and the channel out of reset %0.0f ns after the first edge back",
             k, shown);

    // marker taken
    wait_position(k, number, 100);
    ahb_read(8'h14 + 8'(16 * k));
  endtask

  // A stop with the enable cleared before it and set again by reads_before + 2
  // fab_clk cycles into it. Inside the detector's band the loss may or may not
  // be reported; STATUS is read in every cycle from the stop until it is
  // checked again after the restart, and the outcome is logged.
  task automatic stop_enabled_early(int k, realtime duration, int reads_before, int follow_traces,
                                    int freq_base);
    realtime stopped;
    realtime enabled;
    realtime lost_at;
    int      reads;
    int      number;
    string   outcome;
    others_running(k, $sformatf("a %0.0f ns stop with the enable set during it", duration));
    ahb_write(8'h04, {28'h0, ctrl & ~(4'b1 << k)});
    repeat (4) @(posedge fab_tick);
    fork
      stop_channel_clock(k, duration, 1'b1, follow_traces, freq_base);
      begin
        wait (ch_stopped[k]);
        stopped = $realtime;
        wait (ctrl[k]);
        enabled = $realtime - stopped;
        if (!ch_stopped[k]) begin
          plan_error($sformatf("channel %0d enabled after its clock returned", k));
        end
      end
      begin
        // The sequence starts at the stop itself, since a 30 ns stop leaves
        // no time to wait for the next edge.
        wait (ch_stopped[k]);
        if (ahb_active) begin
          plan_error($sformatf("bus busy when channel %0d stopped", k));
        end
        status_log.delete();
        status_time.delete();
        reads = int'((duration + status_window) / FAB_PERIOD) + 2;
        for (int r = 0; r < reads; r++) begin
          if (r == reads_before) begin
            ahb_ops.push_back(make_op(1'b1, 8'h04, {28'h0, ctrl | (4'b1 << k)}));
          end
          ahb_ops.push_back(make_op(1'b0, 8'h08, 32'h0));
        end
        ahb_execute(1'b1);
      end
    join
    number = trace_count[k];

    // outcome
    lost_at = -1.0;
    foreach (status_log[r]) begin
      if (lost_at < 0.0 && status_log[r][k] === 1'b0) begin
        lost_at = status_time[r] - stopped;
      end
    end
    if (lost_at >= 0.0 && duration <= 40.0) begin
      fail($sformatf("channel %0d: STATUS over a %0.0f ns stop shows the clock lost", k, duration));
    end
    outcome = (lost_at < 0.0) ? "loss not reported"
                              : $sformatf("loss shown %0.0f ns after the clock stopped", lost_at);
    $display("channel %0d clock stopped for %0.0f ns with its enable cleared, enable set %0.0f ns into the stop, %s",
             k, duration, enabled, outcome);

    // marker taken
    wait_position(k, number, 100);
    ahb_read(8'h14 + 8'(16 * k));
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================
  // Every record still waiting once the channels have drained must be one
  // that the run allowed to be cut.
  task automatic settle_traces();
    realtime start;
    bit      outstanding;
    wait_channels_idle();
    start = $realtime;
    forever begin
      outstanding = 1'b0;
      for (int k = 0; k < CHANNELS; k++) begin
        for (int i = 0; i < expected[k].size(); i++) begin
          if (!expected[k][i].may_cut) begin
            outstanding = 1'b1;
          end
        end
      end
      if (!outstanding || $realtime - start > progress_window) begin
        break;
      end
      @(posedge fab_tick);
    end
    repeat (50) @(posedge fab_tick);
    for (int k = 0; k < CHANNELS; k++) begin
      for (int i = 0; i < expected[k].size(); i++) begin
        if (!expected[k][i].may_cut) begin
          fail($sformatf("channel %0d trace %0d lost: %0d of 256 words delivered", k,
                         expected[k][i].number, expected[k][i].delivered));
        end
      end
    end
  endtask

  task automatic finish_run();
    settle_traces();
    for (int k = 0; k < CHANNELS; k++) begin
      for (int i = 0; i < expected[k].size(); i++) begin
        if (expected[k][i].may_cut) begin
          traces_cut[k]++;
          cut_words[k] += expected[k][i].delivered;
        end
      end
    end
    check_round_robin();
    check_idle_cycles();
    $display("run %s summary:", test_name);
    for (int k = 0; k < CHANNELS; k++) begin
      $display("  channel %0d: %0d traces checked, %0d cut (%0d words), %0d words, max latency %0.1f ns, %0d clock cycles",
               k, traces_checked[k], traces_cut[k], cut_words[k], words_checked[k], max_latency[k],
               channel_edges[k]);
    end
    $display("  stream words %0d, AHB transfers %0d, ERROR responses %0d, errors %0d",
             handshakes, ahb_transfers, ahb_error_responses, errors);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    wait (clocks_started);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    wait (clocks_started);
    forever begin
      #(progress_window / 4.0);
      if (!finished && handshakes > 0 && $realtime - last_progress > progress_window) begin
        for (int k = 0; k < CHANNELS; k++) begin
          if (expected[k].size() > 0 && !expected[k][0].may_cut) begin
            fail($sformatf("stream stalled with words of channel %0d due", k));
            last_progress = $realtime;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================
  function automatic int hop_freq(int k, int n);
    int order [8] = '{0, 1, 0, 2, 1, 3, 2, 3};
    return order[(n + 2 * k) % 8];
  endfunction

  task automatic test_workload();
    realtime base;
    ch_offset = '{1.3, 3.7, 6.1, 8.9};
    clocks_started = 1'b1;
    bring_up(4'hF);
    base = $realtime;
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, 64 + 16 * k);
      for (int n = 0; n < 8; n++) begin
        queue_trace(k, hop_freq(k, n), (k == 1 && n % 2 == 1) ? PAT_RANDOM : PAT_TONE);
      end
    end

    // four trace periods in steady state
    wait_position(3, 2, 0);
    measure_from   = $realtime;
    measure_to     = measure_from + 4.0 * BINS * FAB_PERIOD;
    measured_words = 0;
    #(measure_to - $realtime);
    $display("FIGURE phase_gbps %0.3f", real'(measured_words) * 128.0 / (measure_to - measure_from));
    if (measured_words != 4 * 4 * WORDS) begin
      fail($sformatf("%0d words in four trace periods, expected %0d", measured_words, 4 * 4 * WORDS));
    end
    finish_run();
  endtask

  task automatic test_hop();
    realtime base;
    ch_offset = '{2.0, 4.5, 7.0, 9.5};
    setup_avg  = '{0, 7, 1, 5};
    setup_loop = '{0, 7, 4, 1};
    ready_mode = READY_RANDOM;
    clocks_started = 1'b1;
    bring_up(4'hF);
    base = $realtime;
    // Each channel runs back to back on one slot parity, then on the other
    // after an odd gap; the first markers differ in parity across channels.
    queue_sync(0, base, 64);
    queue_sync(1, base, 65);
    queue_sync(2, base, 100);
    queue_sync(3, base, 131);
    for (int k = 0; k < CHANNELS; k++) begin
      for (int n = 0; n < 8; n++) begin
        if (n == 4) begin
          queue_idle(k, 9);
        end
        queue_trace(k, hop_freq(k, n), PAT_TONE);
      end
    end
    finish_run();
  endtask

  task automatic test_unwrap();
    realtime base;
    ch_offset = '{0.5, 5.5, 3.0, 8.0};
    setup_avg  = '{7, 7, 7, 7};
    setup_loop = '{2, 7, 0, 4};
    clocks_started = 1'b1;
    bring_up(4'hF);
    base = $realtime;
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, 64 + 3 * k);
      for (int n = 0; n < 21; n++) begin
        queue_trace(k, k, PAT_UNWRAP);
      end
    end
    for (int n = 0; n < 21; n++) begin
      wait_position(0, n, 1024);
      read_counts();
    end
    wait_channels_idle();
    for (int k = 0; k < CHANNELS; k++) begin
      $display("channel %0d: model outputs clipped at +8 turns %0d times, at -8 turns %0d times",
               k, model[k].output_high, model[k].output_low);
      if (model[k].output_high == 0 || model[k].output_low == 0) begin
        plan_error($sformatf("channel %0d never reached the output limits", k));
      end
    end
    finish_run();
  endtask

  task automatic test_backpressure();
    realtime base;
    ch_period  = '{9.9, 9.9, 9.9, 9.9};
    ch_offset  = '{0.7, 2.9, 5.3, 7.9};
    ready_mode = READY_WORST;
    clocks_started = 1'b1;
    bring_up(4'hF);
    base = $realtime;
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, 64 + k);
      for (int n = 0; n < 6; n++) begin
        queue_trace(k, hop_freq(k, n), (k % 2 == 0) ? PAT_RANDOM : PAT_TONE);
      end
    end
    finish_run();
  endtask

  // Single edges far apart change the divided copy at most once each, so a
  // stopped clock must stay reported absent in every read.
  task automatic single_edges();
    for (int k = 0; k < CHANNELS; k++) begin
      ch_run[k] = 1'b0;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      while (!ch_stopped[k]) begin
        @(posedge fab_tick);
      end
      present[k] = 1'b0;
      update_held(k);
    end
    #(status_window + 20.0);
    fork
      begin
        for (int p = 0; p < 4 * CHANNELS; p++) begin
          #(50.0);
          ch_pulses[p % CHANNELS]++;
        end
      end
      begin
        for (int r = 0; r < 100; r++) begin
          ahb_ops.push_back(make_op(1'b0, 8'h08, 32'h0));
        end
        ahb_execute();
      end
    join
    for (int k = 0; k < CHANNELS; k++) begin
      present[k] = 1'b1;
      update_held(k);
      ch_run[k] = 1'b1;
    end
    $display("single edges on stopped clocks, restarted at %0.1f ns", $realtime);
  endtask

  task automatic test_stops();
    realtime base;
    ch_offset  = '{1.0, 3.5, 6.0, 8.5};
    setup_avg  = '{3, 3, 3, 7};
    ready_mode = READY_RANDOM;
    clocks_started = 1'b1;
    bring_up(4'hF);
    single_edges();
    base = $realtime;
    // Channel 1 pauses in trace 1, whose markers after the stop and in its
    // last bin are ignored; trace 2 follows it back to back.
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, 64 + 2 * k);
      for (int n = 0; n < 4; n++) begin
        if (k == 1 && n == 1) begin
          queue_trace_ignoring(k, hop_freq(k, n), 1210, 1213, 2047, 2047);
        end else begin
          queue_trace(k, hop_freq(k, n), PAT_TONE);
        end
      end
    end
    fork
      begin
        wait_position(0, 1, 700);
        stop_channel_clock(0, 400.0, 1'b1, 3, 1);
      end
      begin
        wait_position(1, 1, 1200);
        stop_unreported(1);
        wait_position(1, 3, 600);
        stop_reported(1, 1, 0);
      end
      begin
        wait_position(2, 1, 1900);
        stop_channel_clock(2, 600.0, 1'b1, 2, 2);
        ahb_read(8'h08);
        wait_position(2, 2, 1000);
        stop_disabled(2, 2, 80.0);
      end
      begin
        wait_position(3, 0, 1500);
        stop_channel_clock(3, 250.0, 1'b1, 1, 3);
        wait_position(3, 1, 600);
        stop_disabled(3, 1, 30.0);
      end
    join
    // status while channel 0 stops again
    wait_position(0, 4, 100);
    ch_run[0] = 1'b0;
    while (!ch_stopped[0]) begin
      @(posedge fab_tick);
    end
    present[0] = 1'b0;
    update_held(0);
    #(status_window + 20.0);
    ahb_read(8'h08);
    ahb_read(8'h14);
    queue_sync(0, $realtime, 65);
    queue_trace(0, 2, PAT_TONE);
    present[0] = 1'b1;
    update_held(0);
    ch_run[0] = 1'b1;
    $display("channel 0 clock stopped for status check, restarted at %0.1f ns", $realtime);

    // disabled stop on an idle channel 3
    // The enable is cleared only after the last trace has left the stream,
    // because the reset would drop its words still in the pipeline. The
    // restart stays on frequency 1, whose reference is primed, so a channel
    // that kept its state over the stop would show.
    wait_position(3, 4, BINS - 1);
    while (expected[3].size() > 0) begin
      @(posedge fab_tick);
    end
    stop_disabled(3, 1, 60.0);

    // enable set again during the stop
    // Channel 3 runs its last three traces meanwhile, and the others stop in
    // turn, each while the remaining three run traces.
    wait_drained(1);
    stop_enabled_reported(1, 0);
    wait_drained(0);
    stop_enabled_early(0, 90.0, 4, 2, 2);
    wait_drained(1);
    stop_enabled_early(1, 50.0, 2, 1, 1);
    wait_drained(2);
    stop_enabled_early(2, 30.0, 0, 1, 2);
    finish_run();
  endtask

  task automatic test_chip_reset();
    realtime base;
    ahb_op_t op;
    ch_offset = '{2.5, 2.5, 7.5, 0.0};
    setup_avg  = '{4, 3, 3, 6};
    setup_loop = '{3, 2, 5, 2};
    ready_mode = READY_RANDOM;
    clocks_started = 1'b1;
    bring_up(4'hF);
    base = $realtime;
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, 64 + 5 * k);
      for (int n = 0; n < 4; n++) begin
        queue_trace(k, hop_freq(k, n), PAT_TONE);
      end
    end
    wait_position(0, 1, 1000);
    chip_reset_assert();
    $display("chip reset asserted at %0.1f ns", $realtime);
    repeat (25) @(posedge fab_tick);
    // release, then transfers in the first four cycles
    @(posedge fab_tick);
    #1;
    rst_n         = 1'b1;
    chip_in_reset = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      present[k] = 1'b1;
      update_held(k);
      status_change[k] = $realtime;
    end
    $display("chip reset released at %0.1f ns", $realtime);
    for (int n = 0; n < 3; n++) begin
      op       = make_op(1'b0, 8'h00, 32'h0);
      op.early = 1'b1;
      ahb_ops.push_back(op);
    end
    ahb_ops.push_back(make_op(1'b1, 8'h04, 32'hF));
    ahb_ops.push_back(make_op(1'b0, 8'h04, 32'h0));
    ahb_ops.push_back(make_op(1'b0, 8'h10, 32'h0));
    ahb_ops.push_back(make_op(1'b0, 8'h40, 32'h0));
    // the master's first address phase is sampled on the first edge after release
    ahb_execute(1'b1);
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, release_time[k] + 0.001, 64);
      for (int n = 0; n < 2; n++) begin
        queue_trace(k, hop_freq(k, n + 1), PAT_TONE);
      end
    end
    settle_traces();

    test_mode_excursion();
    finish_run();
  endtask

  // The channel is disabled while one of its words waits in the stream's
  // output register, which must still deliver it.
  task automatic enable_cut(int k, int number, int bin, int follow);
    bit [31:0] value;
    int        saved_mode;
    wait_position(k, number, bin);
    saved_mode    = ready_mode;
    ready_mode    = READY_STALL;
    stall_channel = k;
    @(stall_started);
    ahb_write(8'h04, {28'h0, ctrl & ~(4'b1 << k)});
    $display("channel %0d disabled at %0.1f ns (trace %0d bin %0d) with its word stalled in the output register",
             k, $realtime, number, bin);
    while (stall_left > 0) begin
      @(posedge fab_tick);
    end
    ready_mode = saved_mode;
    repeat (40) @(posedge fab_tick);
    queue_held_marker(k);
    queue_idle(k, 20);
    repeat (40) @(posedge fab_tick);
    ahb_read(8'h08);
    ahb_read(8'h14 + 8'(16 * k));
    // enable, then two configuration writes: one pipelined, one after the data phase
    value = {25'h0, 3'((k + 3) % 8), 1'b0, 3'((k + 5) % 8)};
    ahb_ops.push_back(make_op(1'b1, 8'h04, {28'h0, ctrl | (4'b1 << k)}));
    ahb_ops.push_back(make_op(1'b1, 8'h10 + 8'(16 * k), 32'h0000_0011));
    ahb_ops.push_back(make_op(1'b1, 8'h10 + 8'(16 * k), value));
    ahb_execute();
    $display("channel %0d enabled at %0.1f ns, CFG%0d 0x%02h", k, release_time[k], k, value);
    queue_sync(k, release_time[k] + 0.001, 64);
    for (int n = 0; n < follow; n++) begin
      queue_trace(k, hop_freq(k, n + 3), PAT_TONE);
    end
    repeat (150) @(posedge fab_tick);
    ahb_read(8'h10 + 8'(16 * k));
    // a running channel refuses configuration
    ahb_write(8'h10 + 8'(16 * k), 32'h0000_0077);
    ahb_read(8'h10 + 8'(16 * k));
  endtask

  task automatic test_enable_reset();
    realtime base;
    ch_offset = '{4.0, 1.5, 9.0, 6.5};
    ready_mode = READY_RANDOM;
    clocks_started = 1'b1;
    bring_up(4'hF);
    base = $realtime;
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, 64 + 7 * k);
      for (int n = 0; n < 3; n++) begin
        queue_trace(k, hop_freq(k, n), PAT_TONE);
      end
    end
    enable_cut(1, 1, 900, 2);
    enable_cut(3, 2, 1500, 1);
    finish_run();
  endtask

  task automatic test_ahb();
    ahb_op_t  op;
    realtime  base;
    bit [7:0] unmapped [8] = '{8'h0C, 8'h18, 8'h1C, 8'h28, 8'h4C, 8'h50, 8'h80, 8'hFC};
    ch_offset = '{3.0, 6.0, 9.0, 1.0};
    clocks_started = 1'b1;
    bring_up(4'h0);
    repeat (40) @(posedge fab_tick);

    // reset values
    for (int a = 0; a < 256; a += 4) begin
      ahb_ops.push_back(make_op(1'b0, 8'(a), 32'h0));
    end
    ahb_execute();

    // read and write, unused bits, write-then-read back to back
    ahb_ops.push_back(make_op(1'b1, 8'h10, 32'hFFFF_FFFF));
    ahb_ops.push_back(make_op(1'b0, 8'h10, 32'h0));
    ahb_ops.push_back(make_op(1'b1, 8'h20, 32'h0000_0015));
    ahb_ops.push_back(make_op(1'b1, 8'h30, 32'h0000_0064));
    ahb_ops.push_back(make_op(1'b0, 8'h20, 32'h0));
    ahb_ops.push_back(make_op(1'b0, 8'h30, 32'h0));
    ahb_ops.push_back(make_op(1'b1, 8'h04, 32'hFFFF_FFF0));
    ahb_ops.push_back(make_op(1'b0, 8'h04, 32'h0));
    ahb_execute();

    // unmapped addresses ignore writes
    foreach (unmapped[i]) begin
      ahb_ops.push_back(make_op(1'b1, unmapped[i], 32'hFFFF_FFFF));
      ahb_ops.push_back(make_op(1'b0, unmapped[i], 32'h0));
    end
    ahb_ops.push_back(make_op(1'b1, 8'h00, 32'h1234_5678));
    ahb_ops.push_back(make_op(1'b1, 8'h08, 32'hFFFF_FFFF));
    ahb_ops.push_back(make_op(1'b1, 8'h14, 32'hFFFF_FFFF));
    ahb_ops.push_back(make_op(1'b0, 8'h00, 32'h0));
    ahb_ops.push_back(make_op(1'b0, 8'h14, 32'h0));
    ahb_execute();

    // bad sizes and misaligned addresses, each followed at once by a transfer
    for (int s = 0; s < 8; s++) begin
      if (s == 2) begin
        continue;
      end
      op      = make_op(1'b1, 8'h04, 32'h0000_000F);
      op.size = 3'(s);
      ahb_ops.push_back(op);
      ahb_ops.push_back(make_op(1'b0, 8'h04, 32'h0));
    end
    for (int a = 1; a < 4; a++) begin
      ahb_ops.push_back(make_op(1'b1, 8'h04 + 8'(a), 32'h0000_000F));
      ahb_ops.push_back(make_op(1'b0, 8'h04, 32'h0));
      ahb_ops.push_back(make_op(1'b0, 8'h20 + 8'(a), 32'h0));
    end
    op      = make_op(1'b0, 8'h00, 32'h0);
    op.size = 3'd1;
    ahb_ops.push_back(op);
    op      = make_op(1'b1, 8'h11, 32'h0);
    op.size = 3'd0;
    ahb_ops.push_back(op);
    ahb_ops.push_back(make_op(1'b0, 8'h10, 32'h0));
    ahb_execute();

    // IDLE and BUSY change nothing
    op       = make_op(1'b1, 8'h04, 32'h0000_000F);
    op.trans = 2'b00;
    ahb_ops.push_back(op);
    op.trans = 2'b01;
    ahb_ops.push_back(op);
    op       = make_op(1'b1, 8'h20, 32'h0000_0033);
    op.trans = 2'b01;
    ahb_ops.push_back(op);
    ahb_ops.push_back(make_op(1'b0, 8'h04, 32'h0));
    ahb_ops.push_back(make_op(1'b0, 8'h20, 32'h0));
    // a burst taken as single transfers
    op       = make_op(1'b1, 8'h40, 32'h0000_0052);
    op.burst = 3'd1;
    ahb_ops.push_back(op);
    op       = make_op(1'b0, 8'h40, 32'h0);
    op.burst = 3'd1;
    op.trans = 2'b11;
    ahb_ops.push_back(op);
    op.addr  = 8'h44;
    ahb_ops.push_back(op);
    ahb_execute();

    // another slave holds hready low before our address phase is taken
    op            = make_op(1'b1, 8'h00, 32'h0);
    op.sel        = 1'b0;
    op.other_wait = 3;
    ahb_ops.push_back(op);
    ahb_ops.push_back(make_op(1'b1, 8'h30, 32'h0000_0027));
    ahb_ops.push_back(op);
    ahb_ops.push_back(make_op(1'b0, 8'h30, 32'h0));
    op.other_wait = 1;
    ahb_ops.push_back(op);
    ahb_ops.push_back(make_op(1'b1, 8'h04, 32'h0000_0005));
    ahb_ops.push_back(make_op(1'b0, 8'h04, 32'h0));
    ahb_execute();
    ahb_write(8'h04, 32'h0000_0000);

    // traffic with ignored markers
    repeat (40) @(posedge fab_tick);
    ahb_write(8'h04, 32'h0000_000F);
    base = release_time[0];
    repeat (60) @(posedge fab_tick);
    ahb_read(8'h08);
    queue_sync(0, base + 0.001, 64);
    queue_trace_ignoring(0, 1, 100, 100, 2047, 2047);
    queue_trace_ignoring(0, 2, 1, 1, 0, 0);
    queue_sync(1, base + 0.001, 70);
    queue_trace_ignoring(1, 0, 200, 459, 0, 0);
    queue_trace(1, 0, PAT_TONE);
    queue_sync(2, base + 0.001, 90);
    queue_trace(2, 3, PAT_TONE);
    queue_trace(2, 3, PAT_TONE);
    queue_sync(3, base + 0.001, 80);
    queue_trace(3, 0, PAT_TONE);
    queue_idle(3, 8);
    queue_trace_ignoring(3, 0, 2040, 2047, 0, 0);
    wait_position(1, 0, 600);
    ahb_read(8'h08);
    ahb_read(8'h14);
    ahb_read(8'h24);
    ahb_read(8'h34);
    ahb_read(8'h44);
    ahb_write(8'h20, 32'h0000_0000);
    ahb_read(8'h20);
    wait_position(0, 1, 500);
    for (int k = 0; k < CHANNELS; k++) begin
      ahb_read(8'h14 + 8'(16 * k));
    end
    wait_channels_idle();
    repeat (100) @(posedge fab_tick);
    ahb_read(8'h08);
    for (int k = 0; k < CHANNELS; k++) begin
      ahb_read(8'h14 + 8'(16 * k));
    end
    finish_run();
  endtask

  task automatic test_inphase();
    realtime base;
    ch_offset = '{0.0, 0.0, 0.0, 0.0};
    clocks_started = 1'b1;
    bring_up(4'hF);
    base = $realtime;
    repeat (60) @(posedge fab_tick);
    ahb_read(8'h08);
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, 64 + k);
      for (int n = 0; n < 4; n++) begin
        queue_trace(k, hop_freq(k, n), (k == 2) ? PAT_RANDOM : PAT_TONE);
      end
    end
    wait_position(2, 1, 1000);
    ahb_read(8'h08);
    // Single stalls beyond the sink rules, one channel streaming at a time.
    // Channel 1 writes a word every 8 of its cycles (design specification,
    // section 4.2), so in a stall of 61 cycles eight words at most meet its
    // held FIFO; the stall starts with the trace's word 8 in the output
    // register, 1,033 words after the FIFO's reset. Channel 2's stall of 40
    // cycles leaves a backlog that must leave in consecutive cycles.
    long_stall(1, 8, 61);
    long_stall(2, 8, 40);
    finish_run();
  endtask

  // The FIFO of a channel holds eight words (interface specification,
  // section 5.3), and depth 8 absorbs a single stall of about 40 cycles
  // beyond the sink rules (design specification, section 4.2). With one
  // channel streaming alone from an empty FIFO, a stall in which it writes
  // at most eight words must lose none, and the backlog must then leave in
  // consecutive cycles (check_idle_cycles).
  task automatic long_stall(int k, int word, int cycles);
    wait_delivered();
    repeat (20) @(posedge fab_tick);
    long_channel = k;
    long_word    = word;
    long_seen    = 0;
    long_cycles  = cycles;
    long_left    = 0;
    long_done    = 1'b0;
    ready_mode   = READY_LONG;
    queue_trace(k, hop_freq(k, 4), PAT_TONE);
    while (!long_done) begin
      @(posedge fab_tick);
    end
  endtask

  task automatic long_stop_sequence(int k);
    int target;
    for (int s = 0; s < 4; s++) begin
      target = trace_count[k] + 1;
      wait_position(k, target, 300 + 400 * ((s + k) % 4));
      stop_channel_clock(k, 200.0 + 150.0 * ((s * 3 + k) % 5), 1'b1, (s == 3) ? 14 : 4, s + k);
      long_stops_done++;
    end
  endtask

  task automatic test_long_stops();
    realtime base;
    ch_offset  = '{1.0, 3.5, 6.0, 8.5};
    ready_mode = READY_RANDOM;
    clocks_started = 1'b1;
    bring_up(4'hF);
    base = $realtime;
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, 64 + 9 * k);
      for (int n = 0; n < 3; n++) begin
        queue_trace(k, hop_freq(k, n), PAT_TONE);
      end
    end
    long_stops_done = 0;
    fork
      long_stop_sequence(0);
      long_stop_sequence(1);
      long_stop_sequence(2);
      long_stop_sequence(3);
    join
    $display("%0d stops and restarts", long_stops_done);
    finish_run();
  endtask

  task automatic read_counts();
    for (int k = 0; k < CHANNELS; k++) begin
      ahb_ops.push_back(make_op(1'b0, 8'h14 + 8'(16 * k), 32'h0));
    end
    ahb_execute();
  endtask

  task automatic wait_delivered();
    for (int k = 0; k < CHANNELS; k++) begin
      while (channel_busy(k) || expected[k].size() > 0) begin
        @(posedge fab_tick);
      end
    end
  endtask

  // Every channel restarts as after power-up, with new settings
  task automatic restart_channels(int avg [CHANNELS], int loop [CHANNELS]);
    wait_delivered();
    repeat (20) @(posedge fab_tick);
    ahb_write(8'h04, 32'h0);
    repeat (20) @(posedge fab_tick);
    for (int k = 0; k < CHANNELS; k++) begin
      ahb_ops.push_back(make_op(1'b1, 8'h10 + 8'(16 * k), {25'h0, 3'(loop[k]), 1'b0, 3'(avg[k])}));
    end
    ahb_ops.push_back(make_op(1'b1, 8'h04, 32'hF));
    ahb_execute();
    $display("channels restarted at %0.1f ns, avg_shift %0d %0d %0d %0d, loop_shift %0d %0d %0d %0d", $realtime,
             avg[0], avg[1], avg[2], avg[3], loop[0], loop[1], loop[2], loop[3]);
  endtask

  // Each frequency is primed at offset 0, so the next trace of that
  // frequency is turned by exactly its step against the reference and pulls
  // theta into the step's quadrant. The last four traces meet the averaged
  // references.
  task automatic rotate_round(realtime base, int edge_base);
    real step [FREQS] = '{0.3333, 0.5556, 0.8333, 0.0833};
    int  first;
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, edge_base + 5 * k);
      for (int f = 0; f < FREQS; f++) begin
        queue_step(k, f, 0.0);
      end
      for (int f = 0; f < FREQS; f++) begin
        queue_step(k, f, step[f]);
      end
      for (int f = 0; f < FREQS; f++) begin
        queue_step(k, (f + k) % FREQS, step[(f + k) % FREQS] + 0.1 * (f + 1));
      end
    end
    first = trace_count[0];
    for (int n = first; n < first + 3 * FREQS; n++) begin
      wait_position(0, n, 1024);
      read_counts();
    end
  endtask

  task automatic test_rotate();
    int avg [CHANNELS]  = '{5, 6, 7, 4};
    int loop [CHANNELS] = '{3, 1, 0, 2};
    ch_offset  = '{1.7, 4.1, 6.3, 8.7};
    setup_avg  = '{0, 1, 2, 3};
    setup_loop = '{0, 1, 2, 3};
    ready_mode = READY_RANDOM;
    clocks_started = 1'b1;
    bring_up(4'hF);
    rotate_round($realtime, 64);
    restart_channels(avg, loop);
    rotate_round(release_time[0] + 0.001, 66);
    wait_channels_idle();
    for (int k = 0; k < CHANNELS; k++) begin
      $display("channel %0d: bins per theta quadrant %0d %0d %0d %0d", k, model[k].quadrant_bins[0],
               model[k].quadrant_bins[1], model[k].quadrant_bins[2], model[k].quadrant_bins[3]);
      for (int q = 0; q < 4; q++) begin
        if (model[k].quadrant_bins[q] < 256) begin
          plan_error($sformatf("channel %0d: theta seldom in quadrant %0d", k, q));
        end
      end
    end
    finish_run();
  endtask

  // Short gaps follow traces of unprimed references, whose loop terms are
  // all zero, and lead into a trace of the same frequency that reads back
  // what the first one wrote. Markers also fall on the first and last bins.
  function automatic int short_gap(int k, int round, int f);
    int gaps [2][FREQS] = '{'{1, 3, 5, 2}, '{3, 1, 6, 4}};
    return gaps[round][(f + k) % FREQS];
  endfunction

  task automatic gaps_round(int round, realtime base);
    int first;
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, 64 + k + 3 * round);
      queue_trace_ignoring(k, 0, 1, 1, 2047, 2047);
      queue_idle(k, short_gap(k, round, 0));
      queue_trace_ignoring(k, 0, 500, 539 + k, 2046, 2046);
      queue_trace_ignoring(k, 1, 2, 2, 2046, 2046);
      queue_idle(k, short_gap(k, round, 1));
      queue_trace_ignoring(k, 1, 1, 3, 2046, 2047);
      queue_trace_ignoring(k, 2, 2045, 2047, 0, 0);
      queue_idle(k, short_gap(k, round, 2));
      queue_trace_ignoring(k, 2, 1, 2, 2047, 2047);
      queue_trace(k, 3, PAT_TONE);
      queue_idle(k, short_gap(k, round, 3));
      queue_trace(k, 3, PAT_TONE);
    end
    first = trace_count[0];
    for (int n = first; n < first + 2 * FREQS; n++) begin
      wait_position(0, n, 1100);
      read_counts();
    end
    wait_channels_idle();
    repeat (40) @(posedge fab_tick);
    ahb_read(8'h08);
    read_counts();
  endtask

  task automatic test_gaps();
    int avg [CHANNELS]  = '{2, 0, 6, 1};
    int loop [CHANNELS] = '{1, 3, 0, 2};
    ch_offset  = '{2.2, 4.4, 6.6, 8.8};
    setup_avg  = '{1, 2, 5, 3};
    setup_loop = '{2, 0, 1, 3};
    ready_mode = READY_RANDOM;
    clocks_started = 1'b1;
    bring_up(4'hF);
    gaps_round(0, $realtime);
    restart_channels(avg, loop);
    gaps_round(1, release_time[0] + 0.001);
    finish_run();
  endtask

  // Test mode with scan_en low: every domain runs on scan_clk, and the
  // channels must compute and deliver exactly as in functional operation.
  task automatic test_capture();
    realtime base;
    test_mode        = 1'b1;
    tick_period      = SCAN_PERIOD;
    status_window    = status_window * SCAN_PERIOD / FAB_PERIOD;
    count_window     = count_window * SCAN_PERIOD / FAB_PERIOD;
    arbiter_slack    = arbiter_slack * SCAN_PERIOD / FAB_PERIOD;
    word_latency_max = word_latency_max * SCAN_PERIOD / FAB_PERIOD;
    progress_window  = progress_window * SCAN_PERIOD / FAB_PERIOD;
    watchdog_ns      = watchdog_ns * SCAN_PERIOD / FAB_PERIOD;
    setup_avg  = '{2, 3, 4, 6};
    setup_loop = '{1, 2, 3, 0};
    ready_mode = READY_RANDOM;
    clocks_started = 1'b1;
    bring_up(4'hF);
    base = $realtime;
    repeat (60) @(posedge fab_tick);
    ahb_read(8'h08);
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, base, 64 + 3 * k);
      for (int n = 0; n < 3; n++) begin
        queue_trace(k, hop_freq(k, n), PAT_TONE);
      end
    end
    wait_position(0, 1, 1000);
    ahb_read(8'h08);
    read_counts();
    capture_from_reset();
    finish_run();
  endtask

  // Gaps after the back-to-back pair. Each odd gap comes twice in a row, so
  // that d changes in both directions.
  function automatic int capture_gap(int k, int n);
    int gaps [CHANNELS][9] = '{'{1, 1, 2, 3, 3, 4, 5, 5, 6},
                               '{3, 3, 6, 5, 5, 2, 1, 1, 4},
                               '{5, 5, 4, 1, 1, 6, 3, 3, 2},
                               '{2, 1, 1, 4, 3, 3, 6, 5, 5}};
    return gaps[k][n];
  endfunction

  // A second chip reset in test mode. rst_n rises with scan_clk stopped low,
  // and every channel's first marker is sampled on the first rising edge
  // after it, edge 1 (interface specification, section 8). CTRL and CFGk
  // keep their reset values. Each channel then stays on one frequency: a
  // trace back to back, whose primed reference gives loop terms, and a
  // trace after each gap of one to six cycles, whose first bins take the
  // terms pending at the end of the previous trace.
  //
  // The bodies of the traces turn by 0.15 turn against the first one,
  // alternately each way, so that the averaged reference keeps its phase
  // and most of its magnitude. Each trace then leaves loop terms of about
  // 50 pending, a fifth of a step of the rotation's table index each.
  task automatic capture_from_reset();
    real turn = 0.15;
    int  first [CHANNELS];
    int  pending_gaps;
    wait_delivered();
    repeat (20) @(posedge fab_tick);
    chip_reset_assert();
    repeat (20) @(posedge fab_tick);

    // queued on the last edge in reset, so that bin 0 is driven after it
    @(posedge fab_tick);
    for (int k = 0; k < CHANNELS; k++) begin
      first[k] = trace_count[k];
      queue_tail(k, k, 0.0);
      queue_tail(k, k, turn);
      for (int n = 0; n < 9; n++) begin
        queue_idle(k, capture_gap(k, n));
        queue_tail(k, k, (n % 2 == 0) ? -turn : turn);
      end
    end
    release_with_scan_clk_stopped();
    $display("chip reset released at %0.1f ns with scan_clk stopped low, edge 1 at %0.1f ns", release_time[0],
             $realtime);
    repeat (2) @(posedge fab_tick);
    for (int k = 0; k < CHANNELS; k++) begin
      if (position_trace[k] != first[k] || marker_edge[k] != 1) begin
        plan_error($sformatf("channel %0d: first marker after the release not on edge 1", k));
      end
    end

    // every gap with loop terms pending, odd ones in both directions
    wait_channels_idle();
    for (int k = 0; k < CHANNELS; k++) begin
      pending_gaps = 0;
      for (int g = 1; g <= LOOP_DELAY; g++) begin
        pending_gaps += gaps_pending[k][g][0] + gaps_pending[k][g][1];
        for (int d = 0; d < 2; d++) begin
          if (gaps_pending[k][g][d] == 0 && (g % 2 == 1 || gaps_pending[k][g][1 - d] == 0)) begin
            plan_error($sformatf("channel %0d: no gap of %0d cycles into d = %0d with loop terms pending",
                                 k, g, d));
          end
        end
      end
      if (pending_gaps != 9) begin
        plan_error($sformatf("channel %0d: loop terms pending in %0d of 9 short gaps", k, pending_gaps));
      end
      for (int d = 0; d < 2; d++) begin
        if (delay_shown[k][d] == 0) begin
          plan_error($sformatf("channel %0d: no odd gap into d = %0d gives phases that depend on d", k, d));
        end
      end
      $display("channel %0d: odd gaps whose phases depend on d, into d = 0: %0d, into d = 1: %0d", k,
               delay_shown[k][0], delay_shown[k][1]);
    end
  endtask

  // ==========================================================================
  // Test mode between two functional runs
  // ==========================================================================
  task automatic stop_all_clocks();
    for (int k = 0; k < CHANNELS; k++) begin
      ch_run[k] = 1'b0;
    end
    fab_run  = 1'b0;
    scan_run = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      wait (ch_stopped[k]);
    end
    wait (fab_stopped);
    wait (scan_stopped);
  endtask

  task automatic start_all_clocks();
    for (int k = 0; k < CHANNELS; k++) begin
      ch_run[k] = 1'b1;
    end
    fab_run  = 1'b1;
    scan_run = 1'b1;
  endtask

  // pulses of a stopped scan_clk, with new scan_in, random or all ones, a
  // quarter period after each rising edge
  task automatic scan_clock_pulses(int count, bit ones = 1'b0);
    scan_pulses = count;
    for (int c = 0; c < count; c++) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD / 4.0);
      scan_in = ones ? '1 : 13'(next_random(bench_state));
    end
    wait (scan_stopped && scan_pulses == 0);
  endtask

  // Functional traffic, then a shift with random scan_in, a capture and a
  // shift of all ones, then a power-up configuration and traffic again.
  // test_mode changes only with rst_n low and the clocks of all five
  // multiplexers stopped low, so no clock or bench tick sees an edge as the
  // selects switch. rst_n then rises at least 40 ns after the last edge of
  // scan_clk and a period before its first pulse (interface specification,
  // section 8). The outputs are not judged in test mode, where the
  // netlists shift junk through every output register.
  //
  // It starts where the chip-reset run ends, with every channel enabled and
  // CFGk at their reset values, so a software restart first sets the
  // configuration of the traffic before test mode.
  task automatic test_mode_excursion();
    int before_avg [CHANNELS]  = '{5, 2, 3, 7};
    int before_loop [CHANNELS] = '{1, 4, 2, 0};
    int avg [CHANNELS]  = '{6, 1, 4, 2};
    int loop [CHANNELS] = '{2, 5, 0, 3};
    int first [CHANNELS];
    restart_channels(before_avg, before_loop);
    for (int k = 0; k < CHANNELS; k++) begin
      queue_sync(k, release_time[k] + 0.001, 64 + 4 * k);
      for (int n = 0; n < 2; n++) begin
        queue_trace(k, hop_freq(k, n), PAT_TONE);
      end
    end
    wait_delivered();
    repeat (20) @(posedge fab_tick);
    read_counts();

    // into test
    chip_reset_assert();
    repeat (4) @(posedge fab_tick);
    stop_all_clocks();
    #(SCAN_PERIOD / 4.0);
    judge     = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(SCAN_PERIOD / 4.0);
    rst_n     = 1'b1;
    #(SCAN_PERIOD);
    $display("test mode entered at %0.1f ns", $realtime);

    // shift, capture, shift
    scan_clock_pulses(SHIFT_CYCLES);
    scan_en = 1'b0;
    #(SCAN_PERIOD / 4.0);
    scan_clock_pulses(1);
    // The second shift is all ones, so that every scan flip-flop, the reset
    // synchronizers' stages included, holds 1 when test is left. A leave that
    // skips the reset then starts every domain from junk, whatever the seed.
    scan_en = 1'b1;
    scan_in = '1;
    #(SCAN_PERIOD / 4.0);
    scan_clock_pulses(SHIFT_CYCLES, 1'b1);
    $display("%0d shift cycles, one capture and %0d shift cycles by %0.1f ns", SHIFT_CYCLES, SHIFT_CYCLES,
             $realtime);

    // out of test
    scan_en = 1'b0;
    #(SCAN_PERIOD / 4.0);
    chip_reset_enter();
    #(SCAN_PERIOD / 4.0);
    test_mode = 1'b0;
    #(SCAN_PERIOD / 4.0);
    start_all_clocks();
    repeat (3) @(posedge fab_tick);
    judge = 1'b1;
    repeat (27) @(posedge fab_tick);
    chip_reset_release();
    // the stall watch restarts, as the stream has been idle since the traffic
    last_progress = $realtime;
    $display("test mode left, chip reset released at %0.1f ns", $realtime);

    // registers at their reset values, then configuration
    repeat (40) @(posedge fab_tick);
    for (int a = 0; a <= 8'h44; a += 4) begin
      ahb_ops.push_back(make_op(1'b0, 8'(a), 32'h0));
    end
    ahb_execute();
    for (int k = 0; k < CHANNELS; k++) begin
      ahb_ops.push_back(make_op(1'b1, 8'h10 + 8'(16 * k), {25'h0, 3'(loop[k]), 1'b0, 3'(avg[k])}));
    end
    ahb_ops.push_back(make_op(1'b1, 8'h04, 32'hF));
    ahb_execute();

    // Each channel starts on a frequency it used before test mode, twice,
    // so that the first trace must ignore the memories and the second
    // reads what the first wrote.
    for (int k = 0; k < CHANNELS; k++) begin
      first[k] = trace_count[k];
      queue_sync(k, release_time[k] + 0.001, 64 + 3 * k);
      queue_trace(k, hop_freq(k, 0), PAT_TONE);
      queue_trace(k, hop_freq(k, 0), PAT_TONE);
      queue_trace(k, hop_freq(k, 1), PAT_TONE);
    end
    wait_position(0, first[0] + 1, 1000);
    ahb_read(8'h08);
    read_counts();
    wait_channels_idle();
    repeat (60) @(posedge fab_tick);
    ahb_read(8'h08);
    read_counts();
    for (int k = 0; k < CHANNELS; k++) begin
      if (trace_count[k] - first[k] != 3) begin
        plan_error($sformatf("channel %0d: %0d traces after test mode", k, trace_count[k] - first[k]));
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    errors         = 0;
    finished       = 1'b0;
    clocks_started = 1'b0;
    fab_cycle      = 0;
    next_uid       = 0;
    bench_state    = 32'h2545_F491;
    ready_mode     = READY_ALWAYS;
    ready_phase    = 0;
    ready_history  = '0;
    ready_filled   = 0;
    ready_low_run  = 0;
    stall_channel  = -1;
    stall_left     = 0;
    long_channel   = -1;
    long_word      = 0;
    long_seen      = 0;
    long_cycles    = 0;
    long_left      = 0;
    long_done      = 1'b0;
    judge          = 1'b0;
    cap_valid      = 1'b0;
    cap_ready      = 1'b0;
    cap_data       = '0;
    cap_chan       = '0;
    cap_freq       = '0;
    cap_first      = 1'b0;
    cap_last       = 1'b0;
    word_shown     = 1'b0;
    word_appear    = 0.0;
    last_progress  = 0.0;
    handshakes     = 0;
    measure_from   = 1.0e12;
    measure_to     = 0.0;
    measured_words = 0;
    ahb_active     = 1'b0;
    event_time     = -1.0;
    ahb_transfers  = 0;
    ahb_error_responses = 0;
    chip_in_reset  = 1'b0;
    rst_fell       = 1'b0;
    ctrl           = 4'h0;
    watchdog_ns    = 2.0e6;
    for (int k = 0; k < CHANNELS; k++) begin
      model[k]          = new();
      ch_period[k]      = 10.0;
      ch_offset[k]      = 0.0;
      ch_run[k]         = 1'b1;
      ch_stopped[k]     = 1'b0;
      traces_checked[k] = 0;
      traces_cut[k]     = 0;
      words_checked[k]  = 0;
      cut_words[k]      = 0;
      max_latency[k]    = 0.0;
      current_valid[k]  = 1'b0;
      drive_bin[k]      = -1;
      sample_bin[k]     = -1;
      sample_marker[k]  = 1'b0;
      sample_freq[k]    = 0;
      since_end[k]      = NO_GAP;
      sync_seen[k]      = 0;
      idle_left[k]      = 0;
      abort[k]          = 1'b0;
      trace_count[k]    = 0;
      channel_edges[k]  = 0;
      position_trace[k] = -1;
      position_bin[k]   = 0;
      disturb[k]        = 1'b0;
      announce[k]       = 1'b0;
      active_record[k]  = null;
      noise_state[k]    = 32'h9E37_79B9 ^ (32'(k + 1) * 32'h85EB_CA6B);
      edges_known[k]    = 1'b0;
      edge_index[k]     = 0;
      marker_edge[k]    = 0;
      trace_delay[k]    = 0;
      gaps_pending[k]   = '{default: '{0, 0}};
      delay_shown[k]    = '{default: 0};
      cfg_avg[k]        = 3;
      cfg_loop[k]       = 2;
      setup_avg[k]      = 3;
      setup_loop[k]     = 2;
      ctrl_set_cycle[k] = -100;
      present[k]        = 1'b1;
      held[k]           = 1'b1;
      running[k]        = 1'b0;
      status_change[k]  = 0.0;
      release_time[k]   = 0.0;
      accepted_count[k] = 0;
      accepted_prev[k]  = 0;
      ignored_count[k]  = 0;
      ignored_prev[k]   = 0;
      count_change[k]   = 0.0;
      adc_i[k]          = '0;
      adc_q[k]          = '0;
      fe_marker[k]      = 1'b0;
      fe_freq[k]        = '0;
    end
    st_ready      = 1'b0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hburst    = '0;
    ahb_hprot     = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata    = '0;
    ahb_hready    = 1'b1;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (test_name == "long_stops") begin
      watchdog_ns = 8.0e6;
    end
    $display("run %s", test_name);

    // A falling edge before the first clock edge resets the registers,
    // whatever state they start in.
    #(0.5);
    rst_n = 1'b0;

    // judge outputs once the chip reset has been low for a few cycles
    fork
      begin
        wait (clocks_started);
        wait (rst_n === 1'b0);
        repeat (3) @(posedge fab_tick);
        judge = 1'b1;
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "hop":          test_hop();
      "unwrap":       test_unwrap();
      "backpressure": test_backpressure();
      "stops":        test_stops();
      "chip_reset":   test_chip_reset();
      "enable_reset": test_enable_reset();
      "ahb":          test_ahb();
      "inphase":      test_inphase();
      "long_stops":   test_long_stops();
      "rotate":       test_rotate();
      "gaps":         test_gaps();
      "capture":      test_capture();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL unknown test");
        $finish;
      end
    endcase
  end

endmodule
