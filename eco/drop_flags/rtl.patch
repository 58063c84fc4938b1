RTL change of the drop_flags ECO: dropped-word flags (DROP at 0x0C) and ID 0x50444D32.
Applied by make to a copy of rtl/ (patch -p1).
Generated: diff -ruN of rtl/ before and after the change.
diff -ruN a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv	2026-12-24 20:48:08.778091717 +0000
+++ b/rtl/ahb_registers.sv	2026-12-24 20:50:51.354057762 +0000
@@ -22,10 +22,11 @@
   input  logic [3:0]      status_rst_n,
   input  logic [3:0][7:0] sts_traces,
   input  logic [3:0][7:0] sts_ignored,
-  input  logic [3:0]      sts_running
+  input  logic [3:0]      sts_running,
+  input  logic [3:0]      drop_toggle
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5044_4D31;
+  localparam logic [31:0] ID_VALUE = 32'h5044_4D32;
 
   function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
     logic [7:0] binary;
@@ -57,6 +58,31 @@
     assign ignored_count[k] = gray_to_binary(ignored_gray[k]);
   end
 
+  // Dropped-word toggles from the channel clocks
+  // Each change of a synchronized toggle stands for one or more dropped words.
+  logic [3:0] drop_sync;
+  logic [3:0] drop_seen;
+  logic [3:0] drop_event;
+
+  sync_bits #(
+    .WIDTH (4)
+  ) u_drop_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (drop_toggle),
+    .q     (drop_sync)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_seen <= 4'd0;
+    end else begin
+      drop_seen <= drop_sync;
+    end
+  end
+
+  assign drop_event = drop_sync ^ drop_seen;
+
   // Address phase decode
   logic       transfer;
   logic       misaligned;
@@ -77,14 +103,17 @@
 
   // Data phase
   logic       write_ctrl;
+  logic       write_drop;
   logic [3:0] write_cfg;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_ctrl <= 1'b0;
+      write_drop <= 1'b0;
       write_cfg  <= 4'd0;
     end else begin
       write_ctrl <= write_access & (ahb_haddr[7:2] == 6'h01);
+      write_drop <= write_access & (ahb_haddr[7:2] == 6'h03);
       write_cfg  <= {4{write_access}} & cfg_select & channel_held;
     end
   end
@@ -125,6 +154,21 @@
     end
   end
 
+  // Dropped-word flags
+  // Write 1 to clear. A drop in the cycle of the clearing write wins.
+  logic [3:0] drop_flags;
+  logic [3:0] drop_next;
+
+  assign drop_next = (drop_flags & ~({4{write_drop}} & ahb_hwdata[3:0])) | drop_event;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_flags <= 4'd0;
+    end else begin
+      drop_flags <= drop_next;
+    end
+  end
+
   // Read data
   // The mux reads the next register values, so a read whose address phase
   // meets a write's data phase returns the written value.
@@ -136,6 +180,7 @@
       6'h00: read_value = ID_VALUE;
       6'h01: read_value[3:0] = ctrl_next;
       6'h02: read_value[11:0] = {running, channel_held, clock_present};
+      6'h03: read_value[3:0] = drop_next;
       6'h04: read_value[6:0] = {cfg_next[0][5:3], 1'b0, cfg_next[0][2:0]};
       6'h05: read_value[15:0] = {ignored_count[0], traces_count[0]};
       6'h08: read_value[6:0] = {cfg_next[1][5:3], 1'b0, cfg_next[1][2:0]};
diff -ruN a/rtl/async_fifo.sv b/rtl/async_fifo.sv
--- a/rtl/async_fifo.sv	2026-12-24 20:48:08.778203887 +0000
+++ b/rtl/async_fifo.sv	2026-12-24 20:50:51.351696312 +0000
@@ -7,9 +7,11 @@
 ) (
   input  logic             wr_clk,
   input  logic             wr_rst_n,
+  input  logic             wr_chip_rst_n,
   input  logic             scan_en,
   input  logic             wr_valid,
   input  logic [WIDTH-1:0] wr_data,
+  output logic             wr_drop_toggle,
   input  logic             rd_clk,
   input  logic             rd_rst_n,
   output logic             rd_valid,
@@ -50,6 +52,29 @@
     end
   end
 
+  // Dropped words
+  // The drop is registered under the channel reset, whose asynchronous
+  // assertion can only clear it, before it reaches the toggle. The toggle
+  // clears with the chip reset alone, so that a channel reset neither sets
+  // nor clears the flag that it feeds.
+  logic drop;
+
+  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
+    if (!wr_rst_n) begin
+      drop <= 1'b0;
+    end else begin
+      drop <= wr_valid & full;
+    end
+  end
+
+  always_ff @(posedge wr_clk or negedge wr_chip_rst_n) begin
+    if (!wr_chip_rst_n) begin
+      wr_drop_toggle <= 1'b0;
+    end else begin
+      wr_drop_toggle <= wr_drop_toggle ^ drop;
+    end
+  end
+
   sync_bits #(
     .WIDTH (ADDR_WIDTH + 1)
   ) u_rd_gray_sync (
diff -ruN a/rtl/clock_activity_detector.sv b/rtl/clock_activity_detector.sv
--- a/rtl/clock_activity_detector.sv	2026-12-24 20:48:08.778460168 +0000
+++ b/rtl/clock_activity_detector.sv	2026-12-24 20:50:51.352104718 +0000
@@ -7,6 +7,7 @@
   input  logic fab_rst_n,
   input  logic rst_n,
   input  logic test_mode,
+  output logic channel_chip_rst_n,
   output logic clock_present
 );
 
@@ -14,6 +15,8 @@
   logic       channel_rst_n;
   logic [1:0] divider;
 
+  assign channel_chip_rst_n = channel_rst_n;
+
   // The divider is cleared by the chip reset alone. Clearing it with the
   // channel reset would stop the copy while the detector waits for it.
   reset_sync u_divider_reset (
diff -ruN a/rtl/clock_reset_control.sv b/rtl/clock_reset_control.sv
--- a/rtl/clock_reset_control.sv	2026-12-24 20:48:08.778606292 +0000
+++ b/rtl/clock_reset_control.sv	2026-12-24 20:50:51.352463251 +0000
@@ -9,6 +9,7 @@
   input  logic [3:0] channel_enable,
   output logic       fab_rst_n,
   output logic [3:0] channel_rst_n,
+  output logic [3:0] channel_chip_rst_n,
   output logic [3:0] read_rst_n,
   output logic [3:0] clock_present,
   output logic [3:0] channel_held
@@ -31,6 +32,7 @@
       .fab_rst_n     (fab_rst_n),
       .rst_n         (rst_n),
       .test_mode     (test_mode),
+      .channel_chip_rst_n (channel_chip_rst_n[k]),
       .clock_present (clock_present[k])
     );
   end
diff -ruN a/rtl/pendant_demod.sv b/rtl/pendant_demod.sv
--- a/rtl/pendant_demod.sv	2026-12-24 20:48:08.778851191 +0000
+++ b/rtl/pendant_demod.sv	2026-12-24 20:50:51.356160145 +0000
@@ -93,6 +93,7 @@
   // Resets and clock detection
   logic       fab_rst_n;
   logic [3:0] channel_rst_n;
+  logic [3:0] channel_chip_rst_n;
   logic [3:0] read_rst_n;
   logic [3:0] clock_present;
   logic [3:0] channel_held;
@@ -106,6 +107,7 @@
     .channel_enable (channel_enable),
     .fab_rst_n      (fab_rst_n),
     .channel_rst_n  (channel_rst_n),
+    .channel_chip_rst_n (channel_chip_rst_n),
     .read_rst_n     (read_rst_n),
     .clock_present  (clock_present),
     .channel_held   (channel_held)
@@ -117,6 +119,7 @@
   logic [3:0][7:0] sts_traces;
   logic [3:0][7:0] sts_ignored;
   logic [3:0]      sts_running;
+  logic [3:0]      drop_toggle;
 
   ahb_registers u_registers (
     .clk            (fab_root),
@@ -139,7 +142,8 @@
     .status_rst_n   (read_rst_n),
     .sts_traces     (sts_traces),
     .sts_ignored    (sts_ignored),
-    .sts_running    (sts_running)
+    .sts_running    (sts_running),
+    .drop_toggle    (drop_toggle)
   );
 
   // Channel partitions
@@ -269,9 +273,11 @@
   async_fifo u_fifo0 (
     .wr_clk   (channel_clk[0]),
     .wr_rst_n (channel_rst_n[0]),
+    .wr_chip_rst_n  (channel_chip_rst_n[0]),
     .scan_en  (scan_en),
     .wr_valid (word_valid[0]),
     .wr_data  (word[0]),
+    .wr_drop_toggle (drop_toggle[0]),
     .rd_clk   (fab_root),
     .rd_rst_n (read_rst_n[0]),
     .rd_valid           (fifo_valid[0]),
@@ -297,9 +303,11 @@
   async_fifo u_fifo1 (
     .wr_clk   (channel_clk[1]),
     .wr_rst_n (channel_rst_n[1]),
+    .wr_chip_rst_n  (channel_chip_rst_n[1]),
     .scan_en  (scan_en),
     .wr_valid (word_valid[1]),
     .wr_data  (word[1]),
+    .wr_drop_toggle (drop_toggle[1]),
     .rd_clk   (fab_root),
     .rd_rst_n (read_rst_n[1]),
     .rd_valid           (fifo_valid[1]),
@@ -325,9 +333,11 @@
   async_fifo u_fifo2 (
     .wr_clk   (channel_clk[2]),
     .wr_rst_n (channel_rst_n[2]),
+    .wr_chip_rst_n  (channel_chip_rst_n[2]),
     .scan_en  (scan_en),
     .wr_valid (word_valid[2]),
     .wr_data  (word[2]),
+    .wr_drop_toggle (drop_toggle[2]),
     .rd_clk   (fab_root),
     .rd_rst_n (read_rst_n[2]),
     .rd_valid           (fifo_valid[2]),
@@ -353,9 +363,11 @@
   async_fifo u_fifo3 (
     .wr_clk   (channel_clk[3]),
     .wr_rst_n (channel_rst_n[3]),
+    .wr_chip_rst_n  (channel_chip_rst_n[3]),
     .scan_en  (scan_en),
     .wr_valid (word_valid[3]),
     .wr_data  (word[3]),
+    .wr_drop_toggle (drop_toggle[3]),
     .rd_clk   (fab_root),
     .rd_rst_n (read_rst_n[3]),
     .rd_valid           (fifo_valid[3]),
