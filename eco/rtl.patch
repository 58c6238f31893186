--- a/rtl/wcd.v
+++ b/rtl/wcd.v
@@ -81,6 +81,7 @@
   wire [15:0]  status_ping_number;
   wire [15:0]  status_pings_sent;
   wire [127:0] status_counts;
+  wire         status_header_lost;
 
   wire [15:0]  ping_number;
   wire         err_short_line;
@@ -92,6 +93,7 @@
   wire         err_label_full;
   wire         err_overrun;
   wire         err_region_stall;
+  wire         err_header_lost;
   wire         close_busy;
   wire         ping_sent;
 
@@ -119,7 +121,8 @@
     .status_close_busy  (status_close_busy),
     .status_ping_number (status_ping_number),
     .status_pings_sent  (status_pings_sent),
-    .status_counts      (status_counts)
+    .status_counts      (status_counts),
+    .status_header_lost (status_header_lost)
   );
 
   wcd_cdc u_cdc (
@@ -136,6 +139,7 @@
     .err_label_full     (err_label_full),
     .err_overrun        (err_overrun),
     .err_region_stall   (err_region_stall),
+    .err_header_lost    (err_header_lost),
     .close_busy         (close_busy),
     .ping_number        (ping_number),
     .ping_sent          (ping_sent),
@@ -153,7 +157,8 @@
     .status_close_busy  (status_close_busy),
     .status_ping_number (status_ping_number),
     .status_pings_sent  (status_pings_sent),
-    .status_counts      (status_counts)
+    .status_counts      (status_counts),
+    .status_header_lost (status_header_lost)
   );
 
   // Range gate
@@ -344,7 +349,8 @@
     .queue_next_entry   (queue_next_entry),
     .queue_pop          (queue_pop),
     .err_run_drop       (err_run_drop),
-    .err_run_drop_count (err_run_drop_count)
+    .err_run_drop_count (err_run_drop_count),
+    .err_header_lost    (err_header_lost)
   );
 
   // Labeler
@@ -382,6 +388,7 @@
   wire [15:0] token_end_drops;
   wire        token_end_label_full;
   wire        token_end_queue_drop;
+  wire        token_end_header_lost;
 
   wcd_labeler u_labeler (
     .clk                  (clk),
@@ -422,6 +429,7 @@
     .token_end_drops      (token_end_drops),
     .token_end_label_full (token_end_label_full),
     .token_end_queue_drop (token_end_queue_drop),
+    .token_end_header_lost (token_end_header_lost),
     .err_label_full       (err_label_full),
     .err_overrun          (err_overrun)
   );
@@ -660,6 +668,7 @@
     .close_token_drops      (close_token_drops),
     .close_token_label_full (close_token_label_full),
     .close_token_queue_drop (close_token_queue_drop),
+    .token_end_header_lost  (token_end_header_lost),
     .close_token_busy       (close_token_busy),
     .close_rgn_busy         (close_rgn_busy),
     .close_rgn_en           (close_rgn_en),
--- a/rtl/wcd_apb_regs.v
+++ b/rtl/wcd_apb_regs.v
@@ -30,7 +30,8 @@
   input  wire         status_close_busy,
   input  wire [15:0]  status_ping_number,
   input  wire [15:0]  status_pings_sent,
-  input  wire [127:0] status_counts
+  input  wire [127:0] status_counts,
+  input  wire         status_header_lost
 );
 
   localparam [31:0] BLOCK_ID = 32'h57434401;
@@ -89,7 +90,8 @@
       WORD_ID:     read_data = BLOCK_ID;
       WORD_CONFIG: read_data = {16'd0, config_alpha, config_level};
       WORD_XFER:   read_data = {30'd0, clear_pending, config_pending};
-      WORD_STATUS: read_data = {21'd0, status_valid, ~core_seen_rst_n, status_close_busy, status_sticky};
+      WORD_STATUS: read_data = {20'd0, status_header_lost, status_valid, ~core_seen_rst_n, status_close_busy,
+                                status_sticky};
       WORD_PING:   read_data = {status_pings_sent, status_ping_number};
       default:     read_data = count_hit ? {16'd0, status_counts[16*count_index +: 16]} : 32'd0;
     endcase
--- a/rtl/wcd_cdc.v
+++ b/rtl/wcd_cdc.v
@@ -21,6 +21,7 @@
   input  wire         err_label_full,
   input  wire         err_overrun,
   input  wire         err_region_stall,
+  input  wire         err_header_lost,
   input  wire         close_busy,
   input  wire [15:0]  ping_number,
   input  wire         ping_sent,
@@ -41,7 +42,8 @@
   output wire         status_close_busy,
   output wire [15:0]  status_ping_number,
   output wire [15:0]  status_pings_sent,
-  output wire [127:0] status_counts
+  output wire [127:0] status_counts,
+  output wire         status_header_lost
 );
 
   localparam [7:0] DEFAULT_LEVEL = 8'h30;
@@ -173,6 +175,21 @@
   assign status_ping_number = status_shown[152:137];
   assign status_pings_sent = status_shown[168:153];
 
+  // Lost header snapshot bit
+  // It travels beside the word with the same take. Its held copy in the
+  // core has no reset, like the word.
+  reg header_lost_held;
+  reg header_lost_copy;
+
+  always @(posedge pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n)
+      header_lost_copy <= 1'b0;
+    else if (status_take)
+      header_lost_copy <= header_lost_held;
+  end
+
+  assign status_header_lost = status_valid & header_lost_copy;
+
   // Core side, on clk
 
   // Settings receiver
@@ -255,6 +272,18 @@
       error_sticky <= error_sticky | error_event;
   end
 
+  // Lost header sticky bit, with no counter
+  reg header_lost_sticky;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      header_lost_sticky <= 1'b0;
+    else if (clear)
+      header_lost_sticky <= 1'b0;
+    else
+      header_lost_sticky <= header_lost_sticky | err_header_lost;
+  end
+
   genvar k;
   generate
     for (k = 0; k < 8; k = k + 1) begin : g_error
@@ -328,4 +357,9 @@
       status_held <= {pings_sent, ping_number, close_busy, error_sticky, error_counts};
   end
 
+  always @(posedge clk) begin
+    if (status_load)
+      header_lost_held <= header_lost_sticky;
+  end
+
 endmodule
--- a/rtl/wcd_labeler.v
+++ b/rtl/wcd_labeler.v
@@ -53,6 +53,7 @@
   output reg  [15:0] token_end_drops,
   output reg         token_end_label_full,
   output reg         token_end_queue_drop,
+  output reg         token_end_header_lost,
 
   output reg         err_label_full,
   output reg         err_overrun
@@ -731,6 +732,7 @@
       token_end_drops      <= 16'd0;
       token_end_label_full <= 1'b0;
       token_end_queue_drop <= 1'b0;
+      token_end_header_lost <= 1'b0;
     end else begin
       token_valid <= take_token;
       if (take_token) begin
@@ -743,6 +745,7 @@
         token_end_drops      <= drops_total[16] ? 16'hffff : drops_total[15:0];
         token_end_label_full <= label_full_seen;
         token_end_queue_drop <= (queue_drops != 15'd0);
+        token_end_header_lost <= queue_entry[40];
       end
     end
   end
--- a/rtl/wcd_ping_close.v
+++ b/rtl/wcd_ping_close.v
@@ -19,6 +19,7 @@
   input  wire [15:0]  close_token_drops,
   input  wire         close_token_label_full,
   input  wire         close_token_queue_drop,
+  input  wire         token_end_header_lost,
   input  wire [1:0]   close_token_busy,
 
   input  wire [2:0]   close_rgn_busy,
@@ -83,6 +84,7 @@
   reg [15:0]  close_drops;
   reg         close_label_full;
   reg         close_queue_drop;
+  reg         close_header_lost;
   reg         close_linked;
 
   reg         wait_valid;
@@ -93,6 +95,7 @@
   reg [15:0]  wait_drops;
   reg         wait_label_full;
   reg         wait_queue_drop;
+  reg         wait_header_lost;
   reg         wait_linked;
 
   reg [3:0]   lost_run;
@@ -123,11 +126,15 @@
       wait_drops      <= 16'd0;
       wait_label_full <= 1'b0;
       wait_queue_drop <= 1'b0;
+      wait_header_lost <= 1'b0;
       wait_linked     <= 1'b0;
       wait_lost       <= 4'd0;
       lost_run        <= 4'd0;
     end else begin
       // The overrun rule leaves room for one waiting ping at most.
+      // The mark of a lost header comes straight from the labeler, whose
+      // token register still holds it here, since the labeler takes a token
+      // at most every fourth cycle and the region delays it by three.
       if (token_close & (~wait_valid | close_start)) begin
         wait_valid      <= 1'b1;
         wait_half       <= close_token_half;
@@ -137,6 +144,7 @@
         wait_drops      <= close_token_drops;
         wait_label_full <= close_token_label_full;
         wait_queue_drop <= close_token_queue_drop;
+        wait_header_lost <= token_end_header_lost;
         wait_linked     <= (lost_run == 4'd0);
         wait_lost       <= lost_run;
       end else if (close_start) begin
@@ -162,6 +170,7 @@
       close_drops      <= 16'd0;
       close_label_full <= 1'b0;
       close_queue_drop <= 1'b0;
+      close_header_lost <= 1'b0;
       close_linked     <= 1'b0;
     end else if (close_start) begin
       close_active     <= 1'b1;
@@ -173,6 +182,7 @@
       close_drops      <= wait_drops;
       close_label_full <= wait_label_full;
       close_queue_drop <= wait_queue_drop;
+      close_header_lost <= wait_header_lost;
       close_linked     <= wait_linked;
     end else begin
       if (close_done)
@@ -796,7 +806,7 @@
                                     close_rgn_rdata};
   end
 
-  wire [63:0] summary_data = {close_drops, close_runs, lost_count, 1'b0, close_queue_drop,
+  wire [63:0] summary_data = {close_drops, close_runs, lost_count, close_header_lost, close_queue_drop,
                               close_label_full, region_count, close_ping};
   wire [63:0] first_beat   = {16'd0, close_ping, 15'd0, buffer_first[144], buffer_first[143:136],
                               buffer_first[135:128]};
--- a/rtl/wcd_run_queue.v
+++ b/rtl/wcd_run_queue.v
@@ -4,8 +4,10 @@
 // output registers (head and next), and the ring refills them one entry a
 // cycle. Runs are dropped once the queue holds 132 entries, which keeps room
 // for header tokens; each token carries the number of runs dropped since the
-// token before it. The queue holds a whole line of runs, and a header token,
-// while the labeler still walks the line before (plan, Run queue).
+// token before it. A token that finds all 136 entries in use is lost, and the
+// next token taken carries that loss to the labeler in bit 40. The queue holds
+// a whole line of runs, and a header token, while the labeler still walks the
+// line before (plan, Run queue).
 module wcd_run_queue (
   input  wire        clk,
   input  wire        rst_n,
@@ -21,7 +23,8 @@
   output wire [41:0] queue_next_entry,
   input  wire        queue_pop,
   output reg         err_run_drop,
-  output reg  [2:0]  err_run_drop_count
+  output reg  [2:0]  err_run_drop_count,
+  output wire        err_header_lost
 );
 
   // Four banks of 34 rows. A ring position is a row and a bank, and the
@@ -78,7 +81,23 @@
   wire        drops_full    = drops_low[3] & (drops_high == 12'hfff);
   wire [14:0] drops_counted = drops_full ? 15'h7fff : {(drops_low[3] ? drops_higher : drops_high), drops_low[2:0]};
 
-  wire [41:0] token_entry = {run_entry0[41:31], drops_counted, run_entry0[15:0]};
+  // Lost tokens
+  // The flag holds a refused token's loss until the next token is taken, so
+  // it must see every cycle. The token's bit 40 is 0 from the run builder.
+  // A token is lost where it finds every entry of the ring in use.
+  wire queue_full = (occupancy >= ENTRIES);
+  reg  header_lost;
+  assign err_header_lost = is_token & queue_full;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      header_lost <= 1'b0;
+    else if (is_token)
+      header_lost <= queue_full;
+  end
+
+  wire [41:0] token_entry = {run_entry0[41], run_entry0[40] | header_lost, run_entry0[39:31],
+                             drops_counted, run_entry0[15:0]};
   wire [41:0] write_entry0 = is_token ? token_entry : run_entry0;
 
   // Output registers after the pop
