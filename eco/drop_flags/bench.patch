Bench change of the drop_flags ECO: DROP in the reference model and the bench, ID 0x50444D32.
Applied by make to a copy of tb/ (patch -p1).
Generated: diff -ruN of tb/ before and after the change.
diff -ruN a/tb/demod_model_pkg.sv b/tb/demod_model_pkg.sv
--- a/tb/demod_model_pkg.sv	2026-12-25 11:48:40.190951170 +0000
+++ b/tb/demod_model_pkg.sv	2026-12-25 11:48:40.195677151 +0000
@@ -10,6 +10,12 @@
   localparam int LOOP_DELAY    = 6;
   localparam real PI           = 3.14159265358979323846;
 
+  // A word is offered to its FIFO on the 30th channel edge after the edge
+  // that samples its last bin, one edge later in a delayed trace, and the
+  // flag is set by the fifth fab_clk edge after that drop edge.
+  localparam int DROP_EDGE     = 30;
+  localparam int DROP_DEADLINE = 5;
+
   localparam int ATAN [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                41,   20,   10,   5,    3,   1,   1,   0};
 
@@ -282,5 +288,123 @@
     endfunction
 
   endclass
+
+  // ==========================================================================
+  // Dropped-word flags
+  // ==========================================================================
+  // drop edge of a word, a range where the trace's alignment delay is unknown
+  typedef struct {
+    realtime early;
+    realtime late;
+    bit      certain;
+  } drop_t;
+
+  // DROP of the four channels, from the drops, the clearing writes and the
+  // chip resets, all timed on fab_clk's logged edges. Bit k must read set
+  // once a certain drop has reached its deadline with no clearing write
+  // since its drop edge, and clear once every drop before the read has been
+  // followed by a clearing write after its deadline. Between the two, and
+  // where a clearing write meets a set, it may read either way.
+  class drop_flags_model;
+
+    realtime edges [$];
+    realtime resets [$];
+    drop_t   drops [4][$];
+    realtime clears [4][$];
+
+    function void edge_seen(realtime at);
+      edges.push_back(at);
+    endfunction
+
+    function void chip_reset(realtime at);
+      resets.push_back(at);
+    endfunction
+
+    function void add_drop(int k, drop_t drop);
+      drops[k].push_back(drop);
+    endfunction
+
+    function void add_clear(int k, realtime at);
+      clears[k].push_back(at);
+    endfunction
+
+    // logged edges at or before the time
+    function int edges_upto(realtime t);
+      int lo;
+      int hi;
+      int mid;
+      lo = 0;
+      hi = edges.size();
+      while (lo < hi) begin
+        mid = (lo + hi) / 2;
+        if (edges[mid] <= t) begin
+          lo = mid + 1;
+        end else begin
+          hi = mid;
+        end
+      end
+      return lo;
+    endfunction
+
+    function int edges_between(realtime after, realtime upto);
+      return edges_upto(upto) - edges_upto(after);
+    endfunction
+
+    function realtime epoch(realtime t);
+      realtime last;
+      last = 0.0;
+      foreach (resets[i]) begin
+        if (resets[i] <= t) begin
+          last = resets[i];
+        end
+      end
+      return last;
+    endfunction
+
+    // 1 where bit k must read set at a data phase starting at the edge, 0
+    // where it must read clear, -1 where either is allowed; late_drop names
+    // the drop that must be flagged
+    function int expected(int k, realtime at, output realtime late_drop);
+      realtime start;
+      bit      must_set;
+      bit      must_clear;
+      bit      cleared;
+      bit      disturbed;
+      start      = epoch(at);
+      must_set   = 1'b0;
+      must_clear = 1'b1;
+      late_drop  = -1.0;
+      for (int i = 0; i < drops[k].size(); i++) begin
+        if (drops[k][i].late <= start || drops[k][i].early >= at) begin
+          continue;
+        end
+        cleared   = 1'b0;
+        disturbed = 1'b0;
+        for (int j = 0; j < clears[k].size(); j++) begin
+          if (clears[k][j] <= start || clears[k][j] > at) begin
+            continue;
+          end
+          if (clears[k][j] > drops[k][i].early) begin
+            disturbed = 1'b1;
+          end
+          if (clears[k][j] > drops[k][i].late && edges_between(drops[k][i].late, clears[k][j]) > DROP_DEADLINE) begin
+            cleared = 1'b1;
+          end
+        end
+        if (!cleared) begin
+          must_clear = 1'b0;
+        end
+        if (drops[k][i].certain && !disturbed && edges_between(drops[k][i].late, at) >= DROP_DEADLINE) begin
+          must_set  = 1'b1;
+          late_drop = drops[k][i].late;
+        end
+      end
+      if (must_set) begin
+        return 1;
+      end
+      return must_clear ? 0 : -1;
+    endfunction
+
+  endclass
 
 endpackage
diff -ruN a/tb/pendant_demod_tb.sv b/tb/pendant_demod_tb.sv
--- a/tb/pendant_demod_tb.sv	2026-12-25 11:48:40.190016705 +0000
+++ b/tb/pendant_demod_tb.sv	2026-12-25 11:48:40.205411229 +0000
@@ -10,7 +10,8 @@
   localparam int          CHANNELS    = 4;
   localparam realtime     FAB_PERIOD  = 10.0;
   localparam realtime     SCAN_PERIOD = 40.0;
-  localparam logic [31:0] ID_VALUE    = 32'h5044_4D31;
+  localparam logic [31:0] ID_VALUE    = 32'h5044_4D32;
+  localparam bit [7:0]    DROP_ADDR   = 8'h0C;
 
   localparam int PAT_TONE   = 0;
   localparam int PAT_RANDOM = 1;
@@ -48,9 +49,35 @@
     int           delivered;
     bit           may_cut;
     bit           disturbed;
+    realtime      first_sample;
+    longint       last_edge [WORDS];
+    bit           lost_word [WORDS];
+    bit           delay_known;
+    int           delay;
+    bit           repeats;
   endclass
 
   typedef struct {
+    realtime     at;
+    logic [31:0] data;
+    bit          early;
+  } drop_read_t;
+
+  // a stall beyond the sink rules
+  typedef struct {
+    realtime  start;
+    realtime  finish;
+    bit [3:0] expect_loss;
+    bit       judged;
+    int       lost [CHANNELS];
+  } stall_t;
+
+  typedef struct {
+    trace_record rec;
+    int          word;
+  } offer_t;
+
+  typedef struct {
     int  kind;
     int  freq;
     int  pattern;
@@ -213,6 +240,7 @@
   int                 cut_words [CHANNELS];
   realtime            max_latency [CHANNELS];
   int                 ph_scratch [BINS];
+  bit                 seen_words [logic [127:0]];
   int                 ph_flipped [BINS];
 
   // channel drivers
@@ -309,6 +337,18 @@
   logic [31:0] status_log [$];
   realtime status_time [$];
 
+  // dropped words and DROP
+  drop_flags_model flags;
+  drop_read_t drop_reads [$];
+  stall_t     stalls [$];
+  offer_t     offers [CHANNELS][$];
+  int         hold_left;
+  int         lost_words [CHANNELS];
+  int         lost_since_hold [CHANNELS];
+  realtime    drop_clear_plan [$];
+  int         sure_words [$];
+  bit         drop_watching;
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -515,6 +555,7 @@
 
   always @(posedge fab_tick) begin
     fab_cycle = fab_cycle + 1;
+    flags.edge_seen($realtime);
   end
 
   // ==========================================================================
@@ -584,6 +625,7 @@
     ignored_count[k]  = 0;
     count_change[k]   = $realtime;
     set_running(k, 1'b0);
+    lost_since_hold[k] = 0;
   endfunction
 
   // In test mode only rst_n holds a channel (interface specification,
@@ -644,6 +686,12 @@
         end
         update_held(c);
       end
+    end else if (addr == DROP_ADDR) begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (data[c]) begin
+          flags.add_clear(c, flags.edges[$]);
+        end
+      end
     end else if (addr[3:0] == 4'h0 && addr >= 8'h10 && addr <= 8'h40) begin
       k           = int'(addr[7:4]) - 1;
       cfg_avg[k]  = int'(data[2:0]);
@@ -697,8 +745,17 @@
     return 32'h0;
   endfunction
 
+  // DROP is judged at the end of the run, once every lost word is known
   function automatic void check_read(bit [7:0] addr, logic [31:0] data, bit early);
     logic [31:0] value;
+    drop_read_t  read;
+    if (addr == DROP_ADDR) begin
+      read.at    = flags.edges[$];
+      read.data  = data;
+      read.early = early;
+      drop_reads.push_back(read);
+      return;
+    end
     if (early) begin
       value = register_value(addr);
       if (data !== 32'h0 && data !== value) begin
@@ -721,6 +778,170 @@
   endfunction
 
   // ==========================================================================
+  // Dropped words and DROP
+  // ==========================================================================
+  // the n-th fab_clk rising edge after the time, for a clock that runs on
+  function automatic realtime fab_edge_after(realtime t, int n);
+    realtime last;
+    last = flags.edges[$];
+    return last + ($floor((t - last) / tick_period) + n) * tick_period;
+  endfunction
+
+  function automatic realtime word_sample(int k, trace_record rec, int w);
+    if (rec.last_sample[w] > 0.0) begin
+      return rec.last_sample[w];
+    end
+    return rec.first_sample + (8 * w + 7) * ch_period[k];
+  endfunction
+
+  function automatic drop_t word_drop(int k, trace_record rec, int w);
+    drop_t drop;
+    int    delay_low;
+    int    delay_high;
+    delay_low    = rec.delay_known ? rec.delay : 0;
+    delay_high   = rec.delay_known ? rec.delay : 1;
+    drop.early   = word_sample(k, rec, w) + (DROP_EDGE + delay_low) * ch_period[k];
+    drop.late    = word_sample(k, rec, w) + (DROP_EDGE + delay_high) * ch_period[k];
+    drop.certain = 1'b1;
+    return drop;
+  endfunction
+
+  // A drop may come until the read pointer that the stall's end frees has
+  // crossed back.
+  function automatic realtime stall_tail(int k);
+    return 6.0 * tick_period + ch_period[k];
+  endfunction
+
+  function automatic void note_lost(int k, trace_record rec, int w);
+    drop_t drop;
+    bit    in_stall;
+    if (rec.last_sample[w] <= 0.0) begin
+      fail($sformatf("channel %0d trace %0d word %0d missing before its last bin was sampled", k, rec.number, w));
+      return;
+    end
+    drop = word_drop(k, rec, w);
+    flags.add_drop(k, drop);
+    rec.lost_word[w] = 1'b1;
+    lost_words[k]++;
+    lost_since_hold[k]++;
+    in_stall = 1'b0;
+    for (int s = 0; s < stalls.size() && !in_stall; s++) begin
+      if (drop.late > stalls[s].start && drop.early < stalls[s].finish + stall_tail(k)) begin
+        stalls[s].lost[k]++;
+        in_stall = 1'b1;
+      end
+    end
+    if (!in_stall) begin
+      fail($sformatf("channel %0d trace %0d word %0d lost outside a stall beyond the sink rules", k, rec.number, w));
+    end
+  endfunction
+
+  // stall of the sink beyond its rules, from the next fab_clk edge
+  task automatic sink_hold(int cycles, bit [3:0] expect_loss, bit judged = 1'b1);
+    stall_t stall;
+    @(posedge fab_tick);
+    #0.5;
+    hold_left         = cycles;
+    stall.start       = flags.edges[$] + 1.0;
+    stall.finish      = stall.start + cycles * tick_period;
+    stall.expect_loss = expect_loss;
+    stall.judged      = judged;
+    stall.lost        = '{default: 0};
+    stalls.push_back(stall);
+    $display("stall of %0d cycles beyond the sink rules from %0.1f ns", cycles, stall.start);
+  endtask
+
+  // The lost words of each channel follow from the FIFO's eight entries:
+  // once a stall has begun, at most one word leaves the FIFO for the output
+  // register, and the write side sees at most three entries taken under the
+  // sink rules before it.
+  function automatic void check_stalls();
+    drop_t drop;
+    int    sure;
+    int    wide;
+    int    lost;
+    foreach (stalls[s]) begin
+      if (!stalls[s].judged) begin
+        continue;
+      end
+      for (int k = 0; k < CHANNELS; k++) begin
+        sure = 0;
+        wide = 0;
+        for (int i = 0; i < offers[k].size(); i++) begin
+          drop = word_drop(k, offers[k][i].rec, offers[k][i].word);
+          if (drop.early > stalls[s].start && drop.late < stalls[s].finish) begin
+            sure++;
+          end
+          if (drop.late > stalls[s].start && drop.early < stalls[s].finish + stall_tail(k)) begin
+            wide++;
+          end
+        end
+        lost = stalls[s].lost[k];
+        if (stalls[s].expect_loss[k] && sure <= 9) begin
+          plan_error($sformatf("stall from %0.1f ns: channel %0d offers only %0d words", stalls[s].start, k, sure));
+        end
+        if (!stalls[s].expect_loss[k] && wide > 5) begin
+          plan_error($sformatf("stall from %0.1f ns: channel %0d offers %0d words", stalls[s].start, k, wide));
+        end
+        if (stalls[s].expect_loss[k] && lost == 0) begin
+          fail($sformatf("channel %0d lost no word in the stall from %0.1f ns", k, stalls[s].start));
+        end
+        if (!stalls[s].expect_loss[k] && lost > 0) begin
+          fail($sformatf("channel %0d lost %0d words in the stall from %0.1f ns, which its FIFO absorbs", k, lost,
+                         stalls[s].start));
+        end
+        if (lost < sure - 9) begin
+          fail($sformatf("channel %0d lost %0d of %0d words offered in the stall from %0.1f ns, at least %0d expected",
+                         k, lost, sure, stalls[s].start, sure - 9));
+        end
+        if (lost > 0 && lost > wide - 5) begin
+          fail($sformatf("channel %0d lost %0d words in the stall from %0.1f ns, at most %0d expected", k, lost,
+                         stalls[s].start, wide - 5));
+        end
+        if (wide > 0) begin
+          $display("stall from %0.1f ns: channel %0d offered %0d to %0d words and lost %0d", stalls[s].start, k, sure,
+                   wide, lost);
+        end
+      end
+    end
+  endfunction
+
+  // every DROP read against the flags model, once the run's drops are known
+  function automatic void check_drop_reads();
+    drop_read_t read;
+    realtime    late_drop;
+    int         value;
+    int         flagged [CHANNELS];
+    flagged = '{default: 0};
+    foreach (drop_reads[r]) begin
+      read = drop_reads[r];
+      if ($isunknown(read.data) || read.data[31:4] !== 28'h0) begin
+        fail($sformatf("DROP read at %0.1f ns returned 0x%08h", read.at, read.data));
+        continue;
+      end
+      if (read.early && read.data === 32'h0) begin
+        continue;
+      end
+      for (int k = 0; k < CHANNELS; k++) begin
+        value = flags.expected(k, read.at, late_drop);
+        if (read.data[k] === 1'b1) begin
+          flagged[k]++;
+        end
+        if (value == 1 && read.data[k] !== 1'b1) begin
+          fail($sformatf("DROP 0x%08h read at %0.1f ns: the drop of channel %0d at %0.1f ns is not flagged",
+                         read.data, read.at, k, late_drop));
+        end else if (value == 0 && read.data[k] !== 1'b0) begin
+          fail($sformatf("DROP 0x%08h read at %0.1f ns: channel %0d flagged with no drop since its last clear",
+                         read.data, read.at, k));
+        end
+      end
+    end
+    $display("DROP read %0d times, channels flagged in %0d %0d %0d %0d of them, words lost %0d %0d %0d %0d",
+             drop_reads.size(), flagged[0], flagged[1], flagged[2], flagged[3], lost_words[0], lost_words[1],
+             lost_words[2], lost_words[3]);
+  endfunction
+
+  // ==========================================================================
   // Bus master
   // ==========================================================================
   function automatic bit transfer_to_us(ahb_op_t op);
@@ -987,9 +1208,12 @@
     rec.chan      = k;
     rec.number    = trace_count[k];
     rec.freq      = sample_freq[k];
-    rec.delivered = 0;
-    rec.may_cut   = 1'b0;
-    rec.disturbed = 1'b0;
+    rec.delivered    = 0;
+    rec.may_cut      = 1'b0;
+    rec.disturbed    = 1'b0;
+    rec.first_sample = $realtime;
+    rec.delay_known  = 1'b0;
+    rec.delay        = 0;
     if (pending) begin
       gaps_pending[k][gap][delay]++;
       flipped = new model[k];
@@ -1005,11 +1229,19 @@
         delay_shown[k][delay]++;
       end
     end
+    rec.repeats = 1'b0;
+    seen_words.delete();
     for (int w = 0; w < WORDS; w++) begin
       for (int i = 0; i < 8; i++) begin
         rec.words[w][16*i +: 16] = 16'(ph_scratch[8*w+i]);
       end
       rec.last_sample[w] = 0.0;
+      rec.last_edge[w]   = 0;
+      rec.lost_word[w]   = 1'b0;
+      if (seen_words.exists(rec.words[w])) begin
+        rec.repeats = 1'b1;
+      end
+      seen_words[rec.words[w]] = 1'b1;
     end
     expected[k].push_back(rec);
     active_record[k] = rec;
@@ -1053,6 +1285,8 @@
       if (active_record[k] != null) begin
         if (b % 8 == 7) begin
           active_record[k].last_sample[b/8] = $realtime;
+          active_record[k].last_edge[b/8]   = channel_edges[k];
+          offers[k].push_back('{rec: active_record[k], word: b / 8});
         end
         if (disturb[k]) begin
           active_record[k].disturbed = 1'b1;
@@ -1235,6 +1469,14 @@
   function automatic bit ready_next();
     bit value;
     int highs;
+    // a stall beyond the rules, after which their windows restart
+    if (hold_left > 0) begin
+      hold_left--;
+      ready_history = '1;
+      ready_filled  = 0;
+      ready_low_run = 0;
+      return 1'b0;
+    end
     case (ready_mode)
       READY_WORST: begin
         value       = (ready_phase >= 6);
@@ -1307,6 +1549,57 @@
     return value;
   endfunction
 
+  function automatic bit word_matches(trace_record rec, int w);
+    return rec.last_sample[w] > 0.0 && cap_freq == 2'(rec.freq) && cap_first == (w == 0)
+           && cap_last == (w == WORDS - 1) && cap_data == rec.words[w];
+  endfunction
+
+  // A word from further on in the channel's expected stream: the words
+  // before it were dropped, or cut where their trace may be cut.
+  function automatic bit skip_lost(int c);
+    trace_record rec;
+    int          found_record;
+    int          found_word;
+    found_record = -1;
+    found_word   = -1;
+    for (int r = 0; r < expected[c].size() && found_record < 0; r++) begin
+      for (int w = (r == 0) ? expected[c][0].delivered + 1 : 0; w < WORDS && found_record < 0; w++) begin
+        if (word_matches(expected[c][r], w)) begin
+          found_record = r;
+          found_word   = w;
+        end
+      end
+    end
+    if (found_record < 0) begin
+      return 1'b0;
+    end
+    // A trace with an unprimed reference gives the same word over and over.
+    for (int r = 0; r <= found_record; r++) begin
+      if (expected[c][r].repeats && !expected[c][r].may_cut) begin
+        plan_error($sformatf("channel %0d trace %0d: words lost from a trace whose words repeat", c,
+                             expected[c][r].number));
+      end
+    end
+    for (int r = 0; r < found_record; r++) begin
+      rec = expected[c].pop_front();
+      if (rec.may_cut) begin
+        traces_cut[c]++;
+        cut_words[c] += rec.delivered;
+      end else begin
+        for (int w = rec.delivered; w < WORDS; w++) begin
+          note_lost(c, rec, w);
+        end
+        traces_checked[c]++;
+      end
+    end
+    rec = expected[c][0];
+    for (int w = rec.delivered; w < found_word; w++) begin
+      note_lost(c, rec, w);
+    end
+    rec.delivered = found_word;
+    return 1'b1;
+  endfunction
+
   function automatic void take_word(realtime appear);
     trace_record rec;
     int          c;
@@ -1347,6 +1640,11 @@
       end
       break;
     end
+    if (!match && skip_lost(c)) begin
+      rec   = expected[c][0];
+      w     = rec.delivered;
+      match = 1'b1;
+    end
 
     if (!match) begin
       if (cap_freq != 2'(rec.freq) || cap_first != (w == 0) || cap_last != (w == WORDS - 1)) begin
@@ -1539,6 +1837,7 @@
 
   function automatic void chip_reset_enter();
     rst_n         = 1'b0;
+    flags.chip_reset($realtime);
     rst_fell      = 1'b1;
     chip_in_reset = 1'b1;
     ctrl          = 4'h0;
@@ -1645,6 +1944,353 @@
   endfunction
 
   // ==========================================================================
+  // Drop flags with the channel clock 1% fast
+  // ==========================================================================
+  // CTRL bit k written, then DROP and ID read in the next two cycles
+  task automatic enable_with_reads(int k, bit enable);
+    bit [3:0] value;
+    value = enable ? (ctrl | (4'b1 << k)) : (ctrl & ~(4'b1 << k));
+    bus_wait();
+    ahb_ops.push_back(make_op(1'b1, 8'h04, {28'h0, value}));
+    ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
+    ahb_ops.push_back(make_op(1'b0, 8'h00, 32'h0));
+    ahb_execute();
+  endtask
+
+  // earliest DROP read with bit k set and its data phase in (after, upto]
+  function automatic realtime first_set(int k, realtime after, realtime upto);
+    realtime found;
+    found = -1.0;
+    for (int r = drop_reads.size() - 1; r >= 0 && drop_reads[r].at > after; r--) begin
+      if (drop_reads[r].at <= upto && drop_reads[r].data[k] === 1'b1) begin
+        found = drop_reads[r].at;
+      end
+    end
+    return found;
+  endfunction
+
+  // bit k of the DROP read whose data phase starts at the edge, -1 for none
+  function automatic int read_at(int k, realtime at_edge);
+    for (int r = drop_reads.size() - 1; r >= 0 && drop_reads[r].at > at_edge - 1.0; r--) begin
+      if (drop_reads[r].at < at_edge + 1.0) begin
+        return (drop_reads[r].data[k] === 1'b1) ? 1 : 0;
+      end
+    end
+    return -1;
+  endfunction
+
+  // DROP in every cycle while drop_watching is set, with a write that clears
+  // bit k taking effect at each edge of drop_clear_plan
+  task automatic drop_watch(int k);
+    realtime next_clear;
+    bus_wait();
+    @(posedge fab_tick);
+    #0.5;
+    ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
+    #0.5;
+    fork
+      ahb_execute(1'b1);
+      begin
+        while (drop_watching) begin
+          @(posedge fab_tick);
+          #0.5;
+          next_clear = flags.edges[$] + 2.0 * tick_period;
+          while (drop_clear_plan.size() > 0 && drop_clear_plan[0] < next_clear - 1.0) begin
+            plan_error($sformatf("clearing write for %0.1f ns planned too late", drop_clear_plan[0]));
+            void'(drop_clear_plan.pop_front());
+          end
+          if (drop_clear_plan.size() > 0 && drop_clear_plan[0] < next_clear + 1.0) begin
+            void'(drop_clear_plan.pop_front());
+            ahb_ops.push_back(make_op(1'b1, DROP_ADDR, 32'(1 << k)));
+          end else begin
+            ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
+          end
+        end
+      end
+    join
+  endtask
+
+  // With the trace before it quiet, an odd gap into a trace changes its slot
+  // parity, and the trace that the alignment stage delays leaves one channel
+  // cycle later. The two traces' smallest latencies tell which one it is.
+  function automatic void learn_delay(int k, trace_record earlier, trace_record later);
+    realtime diff;
+    if (!min_latency.exists(earlier.uid) || !min_latency.exists(later.uid)) begin
+      plan_error($sformatf("channel %0d: no latency to compare for the alignment delay", k));
+      return;
+    end
+    diff = min_latency[later.uid] - min_latency[earlier.uid];
+    if (diff > 0.5 * ch_period[k] && diff < 1.5 * ch_period[k]) begin
+      later.delay = 1;
+    end else if (diff < -0.5 * ch_period[k] && diff > -1.5 * ch_period[k]) begin
+      later.delay = 0;
+    end else begin
+      plan_error($sformatf("channel %0d: latencies %0.1f and %0.1f ns tell no alignment delay", k,
+                           min_latency[earlier.uid], min_latency[later.uid]));
+      return;
+    end
+    later.delay_known = 1'b1;
+    $display("channel %0d trace %0d: alignment delay %0d (smallest latency %0.1f ns against %0.1f ns)", k,
+             later.number, later.delay, min_latency[later.uid], min_latency[earlier.uid]);
+  endfunction
+
+  // first word of the trace offered after the time
+  function automatic int first_offered(int k, trace_record rec, realtime after);
+    int w;
+    w = 0;
+    while (w < WORDS - 1 && word_drop(k, rec, w).late <= after) begin
+      w++;
+    end
+    return w;
+  endfunction
+
+  // A stall that drops a word every eight channel cycles. At most nine of
+  // the words offered in it are kept, so every later one is a sure drop, and
+  // each is watched in every cycle. Every second sure drop, from the first,
+  // is cleared after its deadline, which measures when its flag sets. Each
+  // one between is cleared by a write that ends in the cycle in which the
+  // flag of the one before it set, counted from its own drop edge, and again
+  // after its deadline.
+  task automatic drop_train(int k, trace_record rec, int cycles);
+    int      first;
+    int      sure [$];
+    realtime drop_edge [$];
+    realtime clear_edge [$];
+    int      sigma [$];
+    realtime last;
+    realtime set_at;
+    int      at_clear;
+    int      kept;
+    int      missed;
+    int      sigma_low;
+    int      sigma_high;
+    sink_hold(cycles, 4'(1 << k));
+    first = first_offered(k, rec, stalls[$].start);
+    for (int j = first + 9; j < WORDS && word_drop(k, rec, j).late < stalls[$].finish; j++) begin
+      sure.push_back(j);
+      drop_edge.push_back(word_drop(k, rec, j).late);
+    end
+    if (sure.size() < 8) begin
+      plan_error($sformatf("channel %0d: %0d sure drops in the stall", k, sure.size()));
+      return;
+    end
+    drop_clear_plan.delete();
+    drop_watching = 1'b1;
+    fork
+      drop_watch(k);
+      begin
+        drop_clear_plan.push_back(fab_edge_after(word_drop(k, rec, first + 8).late, 7));
+        foreach (sure[i]) begin
+          if (i % 2 == 0) begin
+            drop_clear_plan.push_back(fab_edge_after(drop_edge[i], 7));
+            clear_edge.push_back(fab_edge_after(drop_edge[i], 7));
+            while (flags.edges[$] < fab_edge_after(drop_edge[i], DROP_DEADLINE) + 0.5) begin
+              @(posedge fab_tick);
+            end
+            #1.5;
+            set_at = first_set(k, drop_edge[i], fab_edge_after(drop_edge[i], DROP_DEADLINE));
+            sigma.push_back((set_at < 0.0) ? -1 : flags.edges_between(drop_edge[i], set_at));
+          end else begin
+            if (sigma[$] < 1) begin
+              clear_edge.push_back(-1.0);
+            end else begin
+              drop_clear_plan.push_back(fab_edge_after(drop_edge[i], sigma[$]));
+              clear_edge.push_back(fab_edge_after(drop_edge[i], sigma[$]));
+            end
+            drop_clear_plan.push_back(fab_edge_after(drop_edge[i], 7));
+            sigma.push_back(sigma[$]);
+          end
+        end
+        last = fab_edge_after(drop_edge[$], 9);
+        while (flags.edges[$] < last) begin
+          @(posedge fab_tick);
+        end
+        drop_watching = 1'b0;
+      end
+    join
+
+    // outcome of each drop
+    at_clear   = 0;
+    kept       = 0;
+    missed     = 0;
+    sigma_low  = 100;
+    sigma_high = -1;
+    foreach (sure[i]) begin
+      if (i % 2 == 0) begin
+        if (sigma[i] < 0) begin
+          fail($sformatf("channel %0d: the drop at %0.1f ns did not set its flag", k, drop_edge[i]));
+        end else begin
+          sigma_low  = (sigma[i] < sigma_low) ? sigma[i] : sigma_low;
+          sigma_high = (sigma[i] > sigma_high) ? sigma[i] : sigma_high;
+        end
+      end else if (clear_edge[i] > 0.0) begin
+        set_at = first_set(k, drop_edge[i], fab_edge_after(drop_edge[i], 6));
+        if (read_at(k, clear_edge[i]) == 1 && (set_at < 0.0 || set_at >= clear_edge[i] - 0.5)) begin
+          // set in the cycle of the clear, and kept
+          at_clear++;
+        end else if (set_at >= 0.0) begin
+          kept++;
+        end else if (i + 1 < sure.size() && sigma[i + 1] == sigma[i]) begin
+          fail($sformatf("channel %0d: the drop at %0.1f ns was lost to a clearing write in the cycle of its set",
+                         k, drop_edge[i]));
+        end else begin
+          missed++;
+        end
+      end
+    end
+    sure_words = sure;
+    if (at_clear == 0) begin
+      plan_error($sformatf("channel %0d: no clearing write met the set of a drop", k));
+    end
+    $display("channel %0d: %0d sure drops from %0.1f ns, flags set %0d to %0d fab_clk edges after the drop edge, %0d clearing writes in the cycle of a set that left it set, %0d set besides, %0d undecided",
+             k, sure.size(), drop_edge[0], sigma_low, sigma_high, at_clear, kept, missed);
+  endtask
+
+  // Every sure drop must be missing from the stream once its trace has passed
+  function automatic void check_sure_drops(int k, trace_record rec);
+    foreach (sure_words[i]) begin
+      if (!rec.lost_word[sure_words[i]]) begin
+        fail($sformatf("channel %0d trace %0d word %0d was kept, offered to a full FIFO", k, rec.number,
+                       sure_words[i]));
+      end
+    end
+  endfunction
+
+  // A drop at the end of a stall, then the clock stopped for 200 ns after
+  // the edge that follows the drop edge, before the flag can set. The flag
+  // must still set by its deadline. It is cleared once seen, and the channel
+  // reset that the reported stop brings must not set it again.
+  task automatic drop_stop(int k, trace_record rec);
+    int      first;
+    int      pick;
+    drop_t   drop;
+    realtime target;
+    realtime stopped;
+    realtime set_at;
+    sink_hold(120, 4'h0, 1'b0);
+    first = first_offered(k, rec, stalls[$].start);
+    pick  = first + 11;
+    for (int j = first + 5; j <= pick; j++) begin
+      drop         = word_drop(k, rec, j);
+      drop.certain = j >= first + 9;
+      flags.add_drop(k, drop);
+    end
+    target = word_drop(k, rec, pick).late;
+    drop_clear_plan.delete();
+    drop_clear_plan.push_back(fab_edge_after(word_drop(k, rec, pick - 1).late, 7));
+    drop_watching = 1'b1;
+    stopped       = -1.0;
+    set_at        = -1.0;
+    fork
+      drop_watch(k);
+      begin
+        // counted after the driver has seen each edge
+        while (rec.last_edge[pick] == 0 || channel_edges[k] < rec.last_edge[pick] + DROP_EDGE + rec.delay + 1) begin
+          @(posedge ch_tick[k]);
+          #0.5;
+        end
+        stop_channel_clock(k, 200.0, 1'b1, 0, 0);
+      end
+      begin
+        wait (ch_stopped[k]);
+        stopped = $realtime;
+        while (set_at < 0.0 && flags.edges[$] < fab_edge_after(target, DROP_DEADLINE + 2)) begin
+          @(posedge fab_tick);
+          #1.5;
+          set_at = first_set(k, target, flags.edges[$]);
+        end
+        if (set_at >= 0.0) begin
+          drop_clear_plan.push_back(flags.edges[$] + 3.0 * tick_period);
+        end
+        repeat (30) @(posedge fab_tick);
+        drop_watching = 1'b0;
+      end
+    join
+    if (set_at < 0.0) begin
+      fail($sformatf("channel %0d: the drop at %0.1f ns before the clock stopped did not set its flag", k, target));
+    end else if (set_at < stopped) begin
+      plan_error($sformatf("channel %0d: flag set at %0.1f ns, before the clock stopped", k, set_at));
+    end else begin
+      $display("channel %0d: drop at %0.1f ns, clock stopped from %0.1f ns, flag set at %0.1f ns", k, target,
+               stopped, set_at);
+    end
+  endtask
+
+  // Channel k alone, the sink ready outside the stalls. After a quiet trace
+  // and an odd gap, the second trace's alignment delay is known, and with it
+  // every drop edge of that trace and of the one back to back with it.
+  // Before the enable reset at the end, the channel has dropped an odd number
+  // of words since its last reset, so that a toggle that the channel reset
+  // cleared would show as a flag.
+  task automatic drop_flags_at_speed(int k);
+    trace_record quiet;
+    trace_record train;
+    trace_record stopped;
+    int          number;
+    int          tries;
+    ready_mode = READY_ALWAYS;
+
+    // quiet start: the enable's reset unprimes every frequency
+    enable_with_reads(k, 1'b0);
+    repeat (20) @(posedge fab_tick);
+    enable_with_reads(k, 1'b1);
+    number = trace_count[k];
+    queue_sync(k, release_time[k] + 0.001, 64);
+    queue_trace(k, 0, PAT_TONE);
+    queue_idle(k, 1);
+    queue_trace(k, 0, PAT_TONE);
+    queue_trace(k, 0, PAT_TONE);
+    wait_position(k, number, 0);
+    quiet = active_record[k];
+    wait_position(k, number + 1, 0);
+    train = active_record[k];
+    wait_position(k, number + 1, 8 * 40);
+    learn_delay(k, quiet, train);
+
+    // drops every eight cycles
+    drop_train(k, train, 200);
+    wait_position(k, number + 2, 0);
+    stopped             = active_record[k];
+    stopped.delay_known = train.delay_known;
+    stopped.delay       = train.delay;
+    check_sure_drops(k, train);
+
+    // a drop just before a reported clock stop
+    wait_position(k, number + 2, 8 * 30);
+    drop_stop(k, stopped);
+    number = trace_count[k];
+    queue_trace(k, 1, PAT_TONE);
+    queue_trace(k, 1, PAT_TONE);
+    queue_trace(k, 1, PAT_TONE);
+
+    // stalls until an odd number of words is lost
+    tries = 0;
+    while (lost_since_hold[k] % 2 == 0) begin
+      if (tries == 4) begin
+        plan_error($sformatf("channel %0d: an even number of words lost in every stall", k));
+        break;
+      end
+      wait_position(k, number + 1 + tries / 2, 8 * (30 + 100 * (tries % 2)));
+      sink_hold(120 + 8 * tries, 4'(1 << k));
+      wait_position(k, number + 1 + tries / 2, 8 * (80 + 100 * (tries % 2)));
+      tries++;
+    end
+
+    // flag cleared, then the enable's reset in mid-trace
+    repeat (20) @(posedge fab_tick);
+    ahb_write(DROP_ADDR, 32'(1 << k));
+    ahb_read(DROP_ADDR);
+    enable_with_reads(k, 1'b0);
+    for (int r = 0; r < 20; r++) begin
+      ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
+    end
+    ahb_execute();
+    enable_with_reads(k, 1'b1);
+    queue_sync(k, release_time[k] + 0.001, 64);
+    queue_trace(k, 2, PAT_TONE);
+  endtask
+
+  // ==========================================================================
   // Stops near the detector's loss time
   // ==========================================================================
   // A 30 ns stop, below the detector's 40 ns bound, with the enable left set.
@@ -1717,6 +2363,35 @@
     queue_trace(k, freq, PAT_TONE);
   endtask
 
+  // STATUS in every cycle, with DROP and ID read as soon as a STATUS read
+  // shows channel k held for a lost clock
+  task automatic status_after_loss(int k, int reads);
+    bit shown;
+    int queued;
+    bus_wait();
+    status_log.delete();
+    status_time.delete();
+    shown  = 1'b0;
+    queued = 1;
+    ahb_ops.push_back(make_op(1'b0, 8'h08, 32'h0));
+    fork
+      ahb_execute();
+      begin
+        while (queued < reads) begin
+          @(posedge fab_tick);
+          #2;
+          if (!shown && status_log.size() > 0 && status_log[$][k] === 1'b0 && status_log[$][4+k] === 1'b1) begin
+            shown = 1'b1;
+            ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
+            ahb_ops.push_back(make_op(1'b0, 8'h00, 32'h0));
+          end
+          ahb_ops.push_back(make_op(1'b0, 8'h08, 32'h0));
+          queued++;
+        end
+      end
+    join
+  endtask
+
   // A 150 ns stop, beyond the detector's 120 ns bound, with the enable left
   // set. Some STATUS read must show the clock lost and the channel held.
   task automatic stop_reported(int k, int follow_traces, int freq_base);
@@ -1726,7 +2401,7 @@
       stop_channel_clock(k, 150.0, 1'b1, follow_traces, freq_base);
       begin
         wait (ch_stopped[k]);
-        status_burst(32);
+        status_after_loss(k, 32);
       end
     join
     lost = 1'b0;
@@ -1979,6 +2654,9 @@
 
   task automatic finish_run();
     settle_traces();
+    ahb_read(DROP_ADDR);
+    check_drop_reads();
+    check_stalls();
     for (int k = 0; k < CHANNELS; k++) begin
       for (int i = 0; i < expected[k].size(); i++) begin
         if (expected[k][i].may_cut) begin
@@ -2118,10 +2796,12 @@
     finish_run();
   endtask
 
+  // Channel 0's phase lies off the 0.1 ns grid, so that none of its edges
+  // meets one of fab_clk and the edge counts of its drop flag are exact.
   task automatic test_backpressure();
     realtime base;
     ch_period  = '{9.9, 9.9, 9.9, 9.9};
-    ch_offset  = '{0.7, 2.9, 5.3, 7.9};
+    ch_offset  = '{0.75, 2.9, 5.3, 7.9};
     ready_mode = READY_WORST;
     clocks_started = 1'b1;
     bring_up(4'hF);
@@ -2132,6 +2812,8 @@
         queue_trace(k, hop_freq(k, n), (k % 2 == 0) ? PAT_RANDOM : PAT_TONE);
       end
     end
+    wait_delivered();
+    drop_flags_at_speed(0);
     finish_run();
   endtask
 
@@ -2228,6 +2910,7 @@
     #(status_window + 20.0);
     ahb_read(8'h08);
     ahb_read(8'h14);
+    ahb_read(DROP_ADDR);
     queue_sync(0, $realtime, 65);
     queue_trace(0, 2, PAT_TONE);
     present[0] = 1'b1;
@@ -2270,12 +2953,23 @@
     clocks_started = 1'b1;
     bring_up(4'hF);
     base = $realtime;
+    // The second trace repeats the first one's frequency, so that its
+    // words differ and the lost ones can be told apart.
     for (int k = 0; k < CHANNELS; k++) begin
       queue_sync(k, base, 64 + 5 * k);
       for (int n = 0; n < 4; n++) begin
-        queue_trace(k, hop_freq(k, n), PAT_TONE);
+        queue_trace(k, hop_freq(k, (n == 1) ? 0 : n), PAT_TONE);
       end
     end
+    // Every channel drops words in a stall beyond the sink rules, and the
+    // chip reset must clear their flags. The sink stays ready while the
+    // backlog leaves.
+    wait_position(0, 1, 200);
+    ready_mode = READY_ALWAYS;
+    sink_hold(120, 4'hF);
+    wait_position(0, 1, 700);
+    ahb_read(DROP_ADDR);
+    ready_mode = READY_RANDOM;
     wait_position(0, 1, 1000);
     chip_reset_assert();
     $display("chip reset asserted at %0.1f ns", $realtime);
@@ -2291,11 +2985,13 @@
       status_change[k] = $realtime;
     end
     $display("chip reset released at %0.1f ns", $realtime);
+    // DROP and ID from the first cycle, ID in the fourth
     for (int n = 0; n < 3; n++) begin
-      op       = make_op(1'b0, 8'h00, 32'h0);
+      op       = make_op(1'b0, (n % 2 == 0) ? DROP_ADDR : 8'h00, 32'h0);
       op.early = 1'b1;
       ahb_ops.push_back(op);
     end
+    ahb_ops.push_back(make_op(1'b0, 8'h00, 32'h0));
     ahb_ops.push_back(make_op(1'b1, 8'h04, 32'hF));
     ahb_ops.push_back(make_op(1'b0, 8'h04, 32'h0));
     ahb_ops.push_back(make_op(1'b0, 8'h10, 32'h0));
@@ -2324,7 +3020,10 @@
     ready_mode    = READY_STALL;
     stall_channel = k;
     @(stall_started);
-    ahb_write(8'h04, {28'h0, ctrl & ~(4'b1 << k)});
+    ahb_ops.push_back(make_op(1'b1, 8'h04, {28'h0, ctrl & ~(4'b1 << k)}));
+    ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
+    ahb_ops.push_back(make_op(1'b0, 8'h00, 32'h0));
+    ahb_execute();
     $display("channel %0d disabled at %0.1f ns (trace %0d bin %0d) with its word stalled in the output register",
              k, $realtime, number, bin);
     while (stall_left > 0) begin
@@ -2342,6 +3041,8 @@
     ahb_ops.push_back(make_op(1'b1, 8'h04, {28'h0, ctrl | (4'b1 << k)}));
     ahb_ops.push_back(make_op(1'b1, 8'h10 + 8'(16 * k), 32'h0000_0011));
     ahb_ops.push_back(make_op(1'b1, 8'h10 + 8'(16 * k), value));
+    ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
+    ahb_ops.push_back(make_op(1'b0, 8'h00, 32'h0));
     ahb_execute();
     $display("channel %0d enabled at %0.1f ns, CFG%0d 0x%02h", k, release_time[k], k, value);
     queue_sync(k, release_time[k] + 0.001, 64);
@@ -2376,7 +3077,7 @@
   task automatic test_ahb();
     ahb_op_t  op;
     realtime  base;
-    bit [7:0] unmapped [8] = '{8'h0C, 8'h18, 8'h1C, 8'h28, 8'h4C, 8'h50, 8'h80, 8'hFC};
+    bit [7:0] unmapped [8] = '{8'h38, 8'h18, 8'h1C, 8'h28, 8'h4C, 8'h50, 8'h80, 8'hFC};
     ch_offset = '{3.0, 6.0, 9.0, 1.0};
     clocks_started = 1'b1;
     bring_up(4'h0);
@@ -2405,6 +3106,8 @@
       ahb_ops.push_back(make_op(1'b0, unmapped[i], 32'h0));
     end
     ahb_ops.push_back(make_op(1'b1, 8'h00, 32'h1234_5678));
+    ahb_ops.push_back(make_op(1'b1, DROP_ADDR, 32'hFFFF_FFFF));
+    ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
     ahb_ops.push_back(make_op(1'b1, 8'h08, 32'hFFFF_FFFF));
     ahb_ops.push_back(make_op(1'b1, 8'h14, 32'hFFFF_FFFF));
     ahb_ops.push_back(make_op(1'b0, 8'h00, 32'h0));
@@ -2537,9 +3240,44 @@
     // cycles leaves a backlog that must leave in consecutive cycles.
     long_stall(1, 8, 61);
     long_stall(2, 8, 40);
+    chosen_stall();
     finish_run();
   endtask
 
+  // A stall of 180 cycles beyond the sink rules, in which channels 0 and 2
+  // stream throughout and must lose words. Channel 1's trace ends and
+  // channel 3's begins in it, so that each offers four words at most and
+  // loses none. The losing channels run on primed frequencies, whose words
+  // differ.
+  task automatic chosen_stall();
+    int number [CHANNELS];
+    wait_delivered();
+    repeat (20) @(posedge fab_tick);
+    ready_mode = READY_ALWAYS;
+    number     = trace_count;
+    queue_trace(1, hop_freq(1, 0), PAT_TONE);
+    wait_position(1, number[1], 1565);
+    queue_trace(0, hop_freq(0, 0), PAT_TONE);
+    queue_trace(2, hop_freq(2, 0), PAT_TONE);
+    wait_position(0, number[0], 480);
+    sink_hold(180, 4'b0101);
+    wait_position(0, number[0], 600);
+    queue_trace(3, hop_freq(3, 0), PAT_TONE);
+    wait_delivered();
+
+    // writes elsewhere and zeros leave the flags, and a one clears its bit
+    ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
+    ahb_ops.push_back(make_op(1'b1, 8'h00, 32'hFFFF_FFFF));
+    ahb_ops.push_back(make_op(1'b1, 8'h08, 32'hFFFF_FFFF));
+    ahb_ops.push_back(make_op(1'b1, 8'h38, 32'hFFFF_FFFF));
+    ahb_ops.push_back(make_op(1'b1, 8'h04, {28'h0, ctrl}));
+    ahb_ops.push_back(make_op(1'b1, DROP_ADDR, 32'hFFFF_FFF0));
+    ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
+    ahb_ops.push_back(make_op(1'b1, DROP_ADDR, 32'h0000_0001));
+    ahb_ops.push_back(make_op(1'b0, DROP_ADDR, 32'h0));
+    ahb_execute();
+  endtask
+
   // The FIFO of a channel holds eight words (interface specification,
   // section 5.3), and depth 8 absorbs a single stall of about 40 cycles
   // beyond the sink rules (design specification, section 4.2). With one
@@ -2888,6 +3626,7 @@
   // CFGk at their reset values, so a software restart first sets the
   // configuration of the traffic before test mode.
   task automatic test_mode_excursion();
+    ahb_op_t op;
     int before_avg [CHANNELS]  = '{5, 2, 3, 7};
     int before_loop [CHANNELS] = '{1, 4, 2, 0};
     int avg [CHANNELS]  = '{6, 1, 4, 2};
@@ -2943,11 +3682,22 @@
     repeat (3) @(posedge fab_tick);
     judge = 1'b1;
     repeat (27) @(posedge fab_tick);
-    chip_reset_release();
+    @(posedge fab_tick);
+    #1;
+    chip_release();
     // the stall watch restarts, as the stream has been idle since the traffic
     last_progress = $realtime;
     $display("test mode left, chip reset released at %0.1f ns", $realtime);
 
+    // ID and DROP from the first cycle, in the opposite order to the first
+    // release of the run, DROP in the fourth
+    for (int n = 0; n < 4; n++) begin
+      op       = make_op(1'b0, (n % 2 == 0) ? 8'h00 : DROP_ADDR, 32'h0);
+      op.early = n < 3;
+      ahb_ops.push_back(op);
+    end
+    ahb_execute(1'b1);
+
     // registers at their reset values, then configuration
     repeat (40) @(posedge fab_tick);
     for (int a = 0; a <= 8'h44; a += 4) begin
@@ -2990,6 +3740,7 @@
   initial begin
     errors         = 0;
     finished       = 1'b0;
+    flags          = new();
     clocks_started = 1'b0;
     fab_cycle      = 0;
     next_uid       = 0;
@@ -3007,6 +3758,7 @@
     long_cycles    = 0;
     long_left      = 0;
     long_done      = 1'b0;
+    hold_left      = 0;
     judge          = 1'b0;
     cap_valid      = 1'b0;
     cap_ready      = 1'b0;
@@ -3030,6 +3782,7 @@
     rst_fell       = 1'b0;
     ctrl           = 4'h0;
     watchdog_ns    = 2.0e6;
+    lost_since_hold = '{default: 0};
     for (int k = 0; k < CHANNELS; k++) begin
       model[k]          = new();
       ch_period[k]      = 10.0;
@@ -3041,6 +3794,7 @@
       words_checked[k]  = 0;
       cut_words[k]      = 0;
       max_latency[k]    = 0.0;
+      lost_words[k]     = 0;
       current_valid[k]  = 1'b0;
       drive_bin[k]      = -1;
       sample_bin[k]     = -1;
@@ -3111,6 +3865,7 @@
     // whatever state they start in.
     #(0.5);
     rst_n = 1'b0;
+    flags.chip_reset($realtime);
 
     // judge outputs once the chip reset has been low for a few cycles
     fork
diff -ruN a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
--- a/tb/reset_x_tb.sv	2026-12-25 11:48:40.191252266 +0000
+++ b/tb/reset_x_tb.sv	2026-12-25 11:48:40.195261070 +0000
@@ -227,6 +227,7 @@
     repeat (8) @(posedge fab_clk);
 
     ahb_transfer(1'b0, 8'h00, 32'h0, data);
+    ahb_transfer(1'b0, 8'h0c, 32'h0, data);
     ahb_transfer(1'b1, 8'h04, 32'hf, data);
     channels_enabled = 1'b1;
 
