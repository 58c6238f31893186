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
@@ -341,6 +346,7 @@
   wire [15:0] leave_ping;
   wire [14:0] leave_drops;
   wire [41:0] leave_counts;
+  wire        leave_marked;
   wire        leave_pop;
 
   wcd_run_queue u_run_queue (
@@ -370,9 +376,11 @@
     .leave_ping         (leave_ping),
     .leave_drops        (leave_drops),
     .leave_counts       (leave_counts),
+    .leave_marked       (leave_marked),
     .leave_pop          (leave_pop),
     .err_run_drop       (err_run_drop),
-    .err_run_drop_count (err_run_drop_count)
+    .err_run_drop_count (err_run_drop_count),
+    .err_header_lost    (err_header_lost)
   );
 
   // Labeler
@@ -410,6 +418,7 @@
   wire [15:0] token_end_drops;
   wire        token_end_label_full;
   wire        token_end_queue_drop;
+  wire        token_end_header_lost;
 
   wcd_labeler u_labeler (
     .clk                  (clk),
@@ -432,6 +441,7 @@
     .leave_ping           (leave_ping),
     .leave_drops          (leave_drops),
     .leave_counts         (leave_counts),
+    .leave_marked         (leave_marked),
     .leave_pop            (leave_pop),
     .run_p0_en    (run_p0_en),
     .run_p0_we    (run_p0_we),
@@ -464,6 +474,7 @@
     .token_end_drops      (token_end_drops),
     .token_end_label_full (token_end_label_full),
     .token_end_queue_drop (token_end_queue_drop),
+    .token_end_header_lost (token_end_header_lost),
     .err_label_full       (err_label_full),
     .err_overrun          (err_overrun)
   );
@@ -532,6 +543,7 @@
   wire [15:0]  close_token_drops;
   wire         close_token_label_full;
   wire         close_token_queue_drop;
+  wire         close_token_header_lost;
   wire [1:0]   close_token_busy;
   wire [2:0]   close_rgn_busy;
   wire         close_rgn_en;
@@ -561,6 +573,7 @@
     .token_end_drops        (token_end_drops),
     .token_end_label_full   (token_end_label_full),
     .token_end_queue_drop   (token_end_queue_drop),
+    .token_end_header_lost  (token_end_header_lost),
     .rgn0_p0_en    (rgn0_p0_en),
     .rgn0_p0_we    (rgn0_p0_we),
     .rgn0_p0_addr  (rgn0_p0_addr),
@@ -607,6 +620,7 @@
     .close_token_drops      (close_token_drops),
     .close_token_label_full (close_token_label_full),
     .close_token_queue_drop (close_token_queue_drop),
+    .close_token_header_lost (close_token_header_lost),
     .close_token_busy       (close_token_busy),
     .close_rgn_busy         (close_rgn_busy),
     .close_rgn_en           (close_rgn_en),
@@ -702,6 +716,7 @@
     .close_token_drops      (close_token_drops),
     .close_token_label_full (close_token_label_full),
     .close_token_queue_drop (close_token_queue_drop),
+    .close_token_header_lost (close_token_header_lost),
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
@@ -34,6 +34,7 @@
   input  wire [15:0] leave_ping,
   input  wire [14:0] leave_drops,
   input  wire [41:0] leave_counts,
+  input  wire        leave_marked,
   output wire        leave_pop,
 
   output reg         run_p0_en,
@@ -71,6 +72,7 @@
   output reg  [15:0] token_end_drops,
   output reg         token_end_label_full,
   output reg         token_end_queue_drop,
+  output reg         token_end_header_lost,
 
   output reg         err_label_full,
   output reg         err_overrun
@@ -801,6 +803,7 @@
       token_end_drops      <= 16'd0;
       token_end_label_full <= 1'b0;
       token_end_queue_drop <= 1'b0;
+      token_end_header_lost <= 1'b0;
     end else begin
       token_valid <= leave_pop;
       if (leave_pop) begin
@@ -813,6 +816,7 @@
         token_end_drops      <= drops_total[16] ? 16'hffff : drops_total[15:0];
         token_end_label_full <= leave_label_full;
         token_end_queue_drop <= (leave_drops != 15'd0);
+        token_end_header_lost <= leave_marked;
       end
     end
   end
--- a/rtl/wcd_ping_close.v
+++ b/rtl/wcd_ping_close.v
@@ -19,6 +19,7 @@
   input  wire [15:0]  close_token_drops,
   input  wire         close_token_label_full,
   input  wire         close_token_queue_drop,
+  input  wire         close_token_header_lost,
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
@@ -123,6 +126,7 @@
       wait_drops      <= 16'd0;
       wait_label_full <= 1'b0;
       wait_queue_drop <= 1'b0;
+      wait_header_lost <= 1'b0;
       wait_linked     <= 1'b0;
       wait_lost       <= 4'd0;
       lost_run        <= 4'd0;
@@ -137,6 +141,7 @@
         wait_drops      <= close_token_drops;
         wait_label_full <= close_token_label_full;
         wait_queue_drop <= close_token_queue_drop;
+        wait_header_lost <= close_token_header_lost;
         wait_linked     <= (lost_run == 4'd0);
         wait_lost       <= lost_run;
       end else if (close_start) begin
@@ -162,6 +167,7 @@
       close_drops      <= 16'd0;
       close_label_full <= 1'b0;
       close_queue_drop <= 1'b0;
+      close_header_lost <= 1'b0;
       close_linked     <= 1'b0;
     end else if (close_start) begin
       close_active     <= 1'b1;
@@ -173,6 +179,7 @@
       close_drops      <= wait_drops;
       close_label_full <= wait_label_full;
       close_queue_drop <= wait_queue_drop;
+      close_header_lost <= wait_header_lost;
       close_linked     <= wait_linked;
     end else begin
       if (close_done)
@@ -796,7 +803,7 @@
                                     close_rgn_rdata};
   end
 
-  wire [63:0] summary_data = {close_drops, close_runs, lost_count, 1'b0, close_queue_drop,
+  wire [63:0] summary_data = {close_drops, close_runs, lost_count, close_header_lost, close_queue_drop,
                               close_label_full, region_count, close_ping};
   wire [63:0] first_beat   = {16'd0, close_ping, 15'd0, buffer_first[144], buffer_first[143:136],
                               buffer_first[135:128]};
--- a/rtl/wcd_region.v
+++ b/rtl/wcd_region.v
@@ -24,6 +24,7 @@
   input  wire [15:0]  token_end_drops,
   input  wire         token_end_label_full,
   input  wire         token_end_queue_drop,
+  input  wire         token_end_header_lost,
 
   output wire         rgn0_p0_en,
   output wire         rgn0_p0_we,
@@ -75,6 +76,7 @@
   output wire [15:0]  close_token_drops,
   output wire         close_token_label_full,
   output wire         close_token_queue_drop,
+  output wire         close_token_header_lost,
   output wire [1:0]   close_token_busy,
 
   output wire [2:0]   close_rgn_busy,
@@ -254,6 +256,20 @@
           close_token_labels, close_token_runs, close_token_drops,
           close_token_label_full, close_token_queue_drop} = token3_fields;
 
+  // Lost header mark
+  // It takes the same three stages beside the fields.
+  reg header_lost1;
+  reg header_lost2;
+  reg header_lost3;
+
+  always @(posedge clk) begin
+    header_lost1 <= token_end_header_lost;
+    header_lost2 <= header_lost1;
+    header_lost3 <= header_lost2;
+  end
+
+  assign close_token_header_lost = header_lost3;
+
   // Halves of closes still on their way
   // The token at the input counts too, since the labeler may ask for that
   // half with its next token in the very next cycle.
--- a/rtl/wcd_run_queue.v
+++ b/rtl/wcd_run_queue.v
@@ -5,7 +5,9 @@
 // the ring in four places, each holding a group of tokens with no run between
 // them and the number of runs that came before it (plan, Run queue). The
 // labeler takes every due place at once before the next run, and the taken
-// tokens leave towards the region unit one a cycle.
+// tokens leave towards the region unit one a cycle. A token refused for want
+// of a place is reported, and the next token that starts a place carries the
+// loss to the ping that it ends.
 module wcd_run_queue (
   input  wire        clk,
   input  wire        rst_n,
@@ -33,9 +35,11 @@
   output wire [15:0] leave_ping,
   output wire [14:0] leave_drops,
   output wire [41:0] leave_counts,
+  output wire        leave_marked,
   input  wire        leave_pop,
   output reg         err_run_drop,
-  output reg  [2:0]  err_run_drop_count
+  output reg  [2:0]  err_run_drop_count,
+  output wire        err_header_lost
 );
 
   // Four banks of 33 rows. A ring position is a row and a bank, and the
@@ -288,6 +292,7 @@
   wire        token_held_lost_first [0:TOKENS-1];
   wire        token_held_lost_second [0:TOKENS-1];
   wire [41:0] token_held_counts [0:TOKENS-1];
+  wire        token_held_marked [0:TOKENS-1];
 
   // Arrival
   wire [1:0] token_tail    = token_write - 2'd1;
@@ -298,6 +303,21 @@
   wire       token_refused = is_token & ~tail_open & (token_used == TOKENS);
   wire       token_accept  = token_join | token_start;
 
+  // Refused tokens
+  // The flag holds a refusal until the next token is accepted, and a token
+  // that starts a place keeps it as the place's mark. No token joins a place
+  // after a refusal, since a refusal finds the newest place closed and only
+  // a new place opens it again.
+  reg header_lost;
+  assign err_header_lost = token_refused;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      header_lost <= 1'b0;
+    else if (is_token)
+      header_lost <= token_refused;
+  end
+
   // Due places
   // Places never fall from the oldest token to the newest, so the due
   // places are always the oldest ones, and a pop takes them all. A token
@@ -339,6 +359,7 @@
       wire       count_clk;
       wire       take_clk;
       reg [38:0] slot_data;
+      reg        slot_marked;
       reg [5:0]  slot_count;
       reg [15:0] slot_second;
       reg        slot_waiting;
@@ -380,6 +401,12 @@
       always @(posedge arrive_clk)
         slot_data <= {runs_in, drops_counted, run_entry0[15:0]};
 
+      // The place's mark loads on clk with an enable of its own, since a
+      // change in the metal layers can add no clock gate.
+      always @(posedge clk)
+        if (slot_start)
+          slot_marked <= header_lost;
+
       always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
           slot_waiting <= 1'b0;
@@ -413,6 +440,7 @@
       assign token_held_lost_first[slot]  = slot_lost_first;
       assign token_held_lost_second[slot] = slot_lost_second;
       assign token_held_counts[slot]      = slot_counts;
+      assign token_held_marked[slot]      = slot_marked;
     end
   endgenerate
 
@@ -435,6 +463,7 @@
   assign leave_ping    = leave_member_first ? token_held_ping[token_leave] : token_held_second[token_leave];
   assign leave_drops   = leave_member_first ? token_held_drops[token_leave] : 15'd0;
   assign leave_counts  = token_held_counts[token_leave];
+  assign leave_marked  = leave_member_first & token_held_marked[token_leave];
 
   wire token_left = leave_pop & leave_waiting;
   wire place_left = token_left & leave_member_last;
