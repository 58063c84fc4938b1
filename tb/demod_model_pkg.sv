// ============================================================================
// demod_model_pkg.sv : bit-exact reference model of one channel
// ============================================================================
package demod_model_pkg;

  localparam int BINS          = 2048;
  localparam int FREQS         = 4;
  localparam int WORDS         = BINS / 8;
  localparam int CORDIC_STAGES = 15;
  localparam int LOOP_DELAY    = 6;
  localparam real PI           = 3.14159265358979323846;

  localparam int ATAN [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                               41,   20,   10,   5,    3,   1,   1,   0};

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================
  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int signed16(int value);
    return int'(shortint'(value));
  endfunction

  function automatic int round_nearest(real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(-value + 0.5);
  endfunction

  // ==========================================================================
  // One channel
  // ==========================================================================
  class demod_channel_model;

    int avg_shift;
    int loop_shift;

    // memories and their primed flags
    int ref_i [FREQS][BINS];
    int ref_q [FREQS][BINS];
    int phase [BINS];
    bit primed_ref [FREQS];
    bit primed_phase;

    // reference average dither
    int dither;

    // offset loop
    int theta;
    int loop_pipe [LOOP_DELAY];

    int cos_table [256];
    int sin_table [256];

    // event counts for coverage reports
    int traces;
    int output_high;
    int output_low;
    int product_clips;
    int rotation_clips;
    int quadrant_bins [4];

    function new();
      real angle;
      for (int j = 0; j < 256; j++) begin
        angle = 2.0 * PI * j / 256.0;
        cos_table[j] = round_nearest(2047.0 * $cos(angle));
        sin_table[j] = round_nearest(2047.0 * $sin(angle));
      end
      avg_shift  = 3;
      loop_shift = 2;
      // Memory contents are unknown after power-up and never read unprimed,
      // so any fill will do here.
      for (int f = 0; f < FREQS; f++) begin
        for (int b = 0; b < BINS; b++) begin
          ref_i[f][b] = 0;
          ref_q[f][b] = 0;
        end
      end
      for (int b = 0; b < BINS; b++) begin
        phase[b] = 0;
      end
      traces         = 0;
      output_high    = 0;
      output_low     = 0;
      product_clips  = 0;
      rotation_clips = 0;
      for (int q = 0; q < 4; q++) begin
        quadrant_bins[q] = 0;
      end
      reset();
    endfunction

    // channel reset: restart as after power-up, memories kept
    function void reset();
      for (int f = 0; f < FREQS; f++) begin
        primed_ref[f] = 1'b0;
      end
      primed_phase = 1'b0;
      theta        = 0;
      dither       = 0;
      for (int i = 0; i < LOOP_DELAY; i++) begin
        loop_pipe[i] = 0;
      end
    endfunction

    function void configure(int avg, int loop);
      avg_shift  = avg & 7;
      loop_shift = loop & 7;
    endfunction

    // one cycle of the loop: returns the accumulator that this cycle sees
    function int loop_advance();
      theta = (theta + loop_pipe[0]) & 16'hFFFF;
      for (int i = 0; i < LOOP_DELAY - 1; i++) begin
        loop_pipe[i] = loop_pipe[i+1];
      end
      loop_pipe[LOOP_DELAY-1] = 0;
      return theta;
    endfunction

    // no loop term pending, so a trace may follow after any gap
    function bit loop_quiet();
      for (int i = 0; i < LOOP_DELAY; i++) begin
        if (loop_pipe[i] != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // cycles without a bin
    function void idle(int cycles);
      for (int c = 0; c < cycles; c++) begin
        void'(loop_advance());
      end
    endfunction

    function int cordic_phase(int zi, int zq);
      int x;
      int y;
      int a;
      int x_shift;
      int y_shift;
      if (zi < 0) begin
        x = -zi * 4;
        y = -zq * 4;
        a = 32768;
      end else begin
        x = zi * 4;
        y = zq * 4;
        a = 0;
      end
      for (int i = 0; i < CORDIC_STAGES; i++) begin
        x_shift = x >>> i;
        y_shift = y >>> i;
        if (y < 0) begin
          x = x - y_shift;
          y = y + x_shift;
          a = a - ATAN[i];
        end else begin
          x = x + y_shift;
          y = y - x_shift;
          a = a + ATAN[i];
        end
      end
      return a & 16'hFFFF;
    endfunction

    function int process_bin(int freq, int bin, bit ref_ok, bit phase_ok,
                             int sample_i, int sample_q);
      int s;
      int t;
      int ri;
      int rq;
      int pi_raw;
      int pq_raw;
      int pi;
      int pq;
      int theta_bin;
      int c;
      int sn;
      int zi_raw;
      int zq_raw;
      int zi;
      int zq;
      int e;
      int u;
      int w;
      int d;
      int dither_bits;
      int out;

      // reference and its update
      s  = sample_i * 16;
      t  = sample_q * 16;
      ri = ref_ok ? ref_i[freq][bin] : s;
      rq = ref_ok ? ref_q[freq][bin] : t;
      dither_bits = dither & ((1 << avg_shift) - 1);
      ref_i[freq][bin] = ri + ((s - ri + dither_bits) >>> avg_shift);
      ref_q[freq][bin] = rq + ((t - rq + dither_bits) >>> avg_shift);
      dither = ((dither << 1) | (~((dither >> 15) ^ (dither >> 13) ^ (dither >> 12) ^ (dither >> 10)) & 1)) & 16'hFFFF;

      // conjugate product
      pi_raw = (sample_i * ri + sample_q * rq) >>> 12;
      pq_raw = (sample_q * ri - sample_i * rq) >>> 12;
      pi     = sat16(pi_raw);
      pq     = sat16(pq_raw);
      if (pi != pi_raw || pq != pq_raw) begin
        product_clips++;
      end

      // offset rotation
      theta_bin = (theta + loop_pipe[0]) & 16'hFFFF;
      theta     = theta_bin;
      quadrant_bins[theta_bin >> 14]++;
      c         = cos_table[theta_bin >> 8];
      sn        = sin_table[theta_bin >> 8];
      zi_raw    = (pi * c + pq * sn) >>> 11;
      zq_raw    = (pq * c - pi * sn) >>> 11;
      zi        = sat16(zi_raw);
      zq        = sat16(zq_raw);
      if (zi != zi_raw || zq != zq_raw) begin
        rotation_clips++;
      end

      // loop term, acting six cycles later
      e = zq >>> 6;
      u = ref_ok ? (e >>> loop_shift) : 0;
      for (int i = 0; i < LOOP_DELAY - 1; i++) begin
        loop_pipe[i] = loop_pipe[i+1];
      end
      loop_pipe[LOOP_DELAY-1] = u;

      // phase and unwrap
      w = cordic_phase(zi, zq);
      if (phase_ok) begin
        d          = signed16(w - phase[bin]);
        phase[bin] = phase[bin] + d;
      end else begin
        phase[bin] = w;
      end

      // output window
      out = sat16(longint'(phase[bin] >>> 4));
      if (out == 32767 && (phase[bin] >>> 4) > 32767) begin
        output_high++;
      end
      if (out == -32768 && (phase[bin] >>> 4) < -32768) begin
        output_low++;
      end
      return out;
    endfunction

    // The loop runs through loop_gap cycles without a bin before the
    // trace, counted after the alignment stage; 0 is a trace back to back
    // with the previous one.
    function void run_trace(int freq, int loop_gap,
                            input int sample_i [BINS], input int sample_q [BINS],
                            output int ph_data [BINS]);
      bit ref_ok;
      bit phase_ok;
      idle(loop_gap);
      ref_ok           = primed_ref[freq];
      phase_ok         = primed_phase;
      primed_ref[freq] = 1'b1;
      primed_phase     = 1'b1;
      for (int b = 0; b < BINS; b++) begin
        ph_data[b] = process_bin(freq, b, ref_ok, phase_ok, sample_i[b], sample_q[b]);
      end
      traces++;
    endfunction

  endclass

endpackage
