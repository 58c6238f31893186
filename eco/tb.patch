--- a/tb/wcd_tb.sv
+++ b/tb/wcd_tb.sv
@@ -19,12 +19,18 @@
   localparam logic [31:0] CONFIG_A = 32'h0000_2060;
   localparam logic [31:0] CONFIG_B = 32'h0000_4018;
 
+  // Every sample above zero is kept and detected (level 32, factor 0)
+  localparam logic [31:0] CONFIG_FLAT = 32'h0000_0020;
+
   localparam int LATENCY     = 44;
   localparam int STALL_LIMIT = 1024;
   localparam int LINE_GAP    = 128;
   localparam int MAX_FAILS   = 10;
   localparam int PING_LINES  = 64;
 
+  // 2,000 clk cycles of 12.82 ns are exactly 641 pclk cycles
+  localparam int CLOCK_REPEAT = 2000;
+
   // Shortest legal resets: rst_n 3 pclk cycles, presetn 1 pclk cycle
   localparam real RST_MIN_NS    = 120.0;
   localparam real PRESET_MIN_NS = 40.0;
@@ -176,6 +182,7 @@
     $display("BENCH FAIL %s: %s", test_name, message);
     if (fails >= MAX_FAILS) begin
       $display("BENCH FAIL %s: stopped after %0d failures", test_name, fails);
+      $error("%s: %0d failures", test_name, fails);
       $finish;
     end
   endfunction
@@ -210,6 +217,20 @@
   bit          run_open = 1'b0;
   int          summary_drops = 0;
 
+  // Headers whose token the run queue lost, so their lines count in the ping before
+  logic [15:0] lost_header_numbers[$];
+
+  // Filled by the probes that the change's bench run binds into this bench:
+  // cycles in which a CLEAR acts in the core, and cycles in which a header
+  // token finds all 136 run-queue entries in use
+  bit          probes_bound = 1'b0;
+  int unsigned clear_cycles[$];
+  int unsigned token_loss_cycles[$];
+
+  // Start cycles of the full-queue scenes, and the last summary of each ping
+  int unsigned crowd_starts[$];
+  logic [63:0] ping_summaries [int];
+
   // ---------------------------------------------------------------------
   // Beam stream driver
 
@@ -311,11 +332,20 @@
     out_line_open = 1'b0;
   endfunction
 
+  function automatic bit header_was_lost(logic [15:0] number);
+    foreach (lost_header_numbers[i])
+      if (lost_header_numbers[i] == number)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // Pings whose header came before the input cycle given
   function automatic void open_pings(int unsigned limit);
     while (headers_taken.size() != 0 && headers_taken[0].cycle < limit) begin
-      ping_numbers.push_back(headers_taken[0].number);
-      ping_runs.push_back(0);
+      if (!header_was_lost(headers_taken[0].number)) begin
+        ping_numbers.push_back(headers_taken[0].number);
+        ping_runs.push_back(0);
+      end
       void'(headers_taken.pop_front());
     end
   endfunction
@@ -324,6 +354,7 @@
     headers_taken.delete();
     ping_numbers.delete();
     ping_runs.delete();
+    lost_header_numbers.delete();
     run_open = 1'b0;
     summary_drops = 0;
   endfunction
@@ -477,8 +508,9 @@
       ping_seen_number = data[15:0];
       pings_sent_seen++;
       summaries_seen.push_back(data);
+      ping_summaries[int'(data[15:0])] = data;
       check_run_total(data);
-      if (regions > 256 || data[27] !== 1'b0)
+      if (regions > 256 || (data[27] !== 1'b0 && lost_header_numbers.size() == 0))
         fail($sformatf("region beat %0d: bad summary %h", region_index, data));
     end else begin
       kind = (ping_beat - 1) % 3;
@@ -741,10 +773,14 @@
   int           model_lost = 0;
   int           model_lost_before = 0;
   int           model_count [0:7];
+  bit           model_header_lost = 1'b0;
+  bit           model_ping_marked = 1'b0;
+  int           line_drop_from = 256;
 
   // Lines of the open ping
   byte unsigned model_samples [0:PING_LINES-1][0:255];
   int           model_beats [0:PING_LINES-1];
+  int           model_drop_from [0:PING_LINES-1];
   bit           model_detected [0:PING_LINES-1][0:255];
   byte unsigned model_masked [0:PING_LINES-1][0:255];
   int           model_label [0:PING_LINES-1][0:255];
@@ -900,6 +936,7 @@
       model_lost_before = 0;
       model_last_header = 16'd0;
       model_core_setting = CONFIG_DEFAULT;
+      model_header_lost = 1'b0;
       for (int k = 0; k < 8; k++)
         model_count[k] = 0;
       strays_driven = 0;
@@ -917,6 +954,7 @@
       int          lines;
       int          regions;
       int          runs;
+      int          dropped;
       int          spot;
       int          l;
       int          b;
@@ -940,11 +978,18 @@
         return;
       end
 
+      // Runs that found the run queue full are left out
       lines = (model_lines < PING_LINES) ? model_lines : PING_LINES;
+      dropped = 0;
       for (l = 0; l < lines; l++) begin
         for (b = 0; b < 256; b++)
           line_samples[b] = model_samples[l][b];
         mask_and_detect(model_beats[l], l, model_range, model_ping_setting, 1'b0);
+        for (b = model_drop_from[l]; b < 256; b++) begin
+          if (line_flags[b] && (b == 0 || !line_flags[b-1]))
+            dropped++;
+          line_flags[b] = 1'b0;
+        end
         for (b = 0; b < 256; b++) begin
           model_detected[l][b] = line_flags[b];
           model_masked[l][b] = line_masked[b];
@@ -997,8 +1042,11 @@
         summary = 64'd0;
         summary[15:0] = model_ping_number;
         summary[24:16] = 9'(regions);
+        summary[26] = (dropped != 0);
+        summary[27] = model_ping_marked;
         summary[31:28] = (model_lost_before > 15) ? 4'd15 : 4'(model_lost_before);
         summary[47:32] = (runs > 65535) ? 16'hFFFF : 16'(runs);
+        summary[63:48] = 16'(dropped);
         beat.zero = 3'd0;
         beat.last = (regions == 0);
         beat.data = summary;
@@ -1071,9 +1119,30 @@
       model_last_header = number;
       model_range = range;
       model_ping_setting = model_core_setting;
+      model_ping_marked = 1'b0;
       model_lines = 0;
     endfunction
 
+    // A header at the cursor whose token finds the run queue full. Its lines
+    // join the open ping, whose summary then carries the mark. The range gate
+    // counts them from this header, so the open ping must not have lines of
+    // its own for the records to stay exact.
+    static function void model_lost_header(logic [15:0] number, int range);
+      logic [63:0] data;
+      data = prng();
+      data[8:0] = 9'(range);
+      data[31:16] = number;
+      stim_insert(cursor, KIND_HEADER, data);
+      cursor++;
+      if (model_lines != 0)
+        fail($sformatf("bench: lost header %h follows lines of its ping", number));
+      lost_header_numbers.push_back(number);
+      model_header_lost = 1'b1;
+      model_ping_marked = 1'b1;
+      model_range = range;
+      model_ping_setting = model_core_setting;
+    endfunction
+
     // The line in line_samples at the cursor, which then moves on by one line period
     static function void model_line(int beats, bit exact);
       int line_number;
@@ -1088,6 +1157,7 @@
         for (int b = 0; b < 256; b++)
           model_samples[model_lines][b] = line_samples[b];
         model_beats[model_lines] = beats;
+        model_drop_from[model_lines] = line_drop_from;
       end
       if (exact) begin
         mask_and_detect(beats, line_number, model_range, model_ping_setting, !model_in_ping);
@@ -1170,8 +1240,9 @@
         expect_read(ADDR_COUNT + 12'(4 * k), 32'(model_count[k]), 1'b0, $sformatf("%s COUNT[%0d]", what, k));
       end
       apb_read(ADDR_STATUS, data, err);
-      if (err || data[7:0] !== sticky || data[10:8] !== 3'b100)
-        fail($sformatf("%s: STATUS %h, expected sticky bits %h, idle, snapshot valid", what, data, sticky));
+      if (err || data[7:0] !== sticky || data[10:8] !== 3'b100 || data[11] !== model_header_lost || data[31:12] !== 20'd0)
+        fail($sformatf("%s: STATUS %h, expected sticky bits %h, idle, snapshot valid, HEADER_LOST %b",
+                       what, data, sticky, model_header_lost));
       if (check_ping)
         expect_read(ADDR_PING, {16'(pings_sent_seen), model_last_header}, 1'b0, {what, " PING"});
     endtask
@@ -1198,8 +1269,10 @@
                test_name, mask_index, region_index, apb_completed);
       if (fails == 0)
         $display("BENCH PASS");
-      else
+      else begin
         $display("BENCH FAIL %s: %0d failures", test_name, fails);
+        $error("%s: %0d failures", test_name, fails);
+      end
       $finish;
     endfunction
 
@@ -2146,6 +2219,238 @@
       check_status("after random ready", 1'b1);
     endtask
 
+    // ---------------------------------------------------------------------
+    // Header tokens at a full run queue
+
+    static function void flat_line(bit comb);
+      for (int b = 0; b < 256; b++)
+        line_samples[b] = (comb && b % 2 == 1) ? 8'd0 : byte'('h40 + b % 8);
+    endfunction
+
+    // An empty ping Y is followed by ping Z, whose last line is a full-width
+    // run that reads the 128 runs of the comb above it, one a cycle. Meanwhile
+    // the header of ping Q0 and two combs of 128 runs fill the run queue to its
+    // run limit of 132 entries and drop 125 runs, and headers follow in
+    // consecutive cycles. The first four (Q1 to Q4) take the four entries up
+    // to 136 that are kept for tokens, and the rest are lost.
+    //
+    // Tokens that wait in the queue together reach the labeler four cycles
+    // apart, so every other ping of them would meet a close in its half, and
+    // Q4 with it. We hold Y's summary on region_ready instead. Q0 and Q2 then
+    // find Y's half busy, Q1 and Q3 find Z closing behind Y, and Y's summary
+    // moves between the tokens of Q2 and Q4, so Q4 finds the half free. On
+    // the RTL the four tokens are taken 808, 812, 816 and 820 cycles after
+    // Y's header, and any release from 811 to 818 gives the same outcome.
+    static task crowd_queue(logic [15:0] number, int lost);
+      int unsigned start;
+      int unsigned lines_start;
+      advance_cursor(4);
+      start = cursor;
+      crowd_starts.push_back(start);
+      model_header(number, 511);
+      stim_insert(start + 150, KIND_READY, 64'd0);
+      stim_insert(start + 815, KIND_READY, 64'd1);
+
+      cursor = start + 200;
+      model_header(number + 16'd1, 511);
+      cursor += 3;
+      lines_start = cursor;
+      flat_line(1'b0);
+      model_line(32, 1'b1);
+      flat_line(1'b1);
+      model_line(32, 1'b1);
+      flat_line(1'b0);
+      model_line(32, 1'b1);
+
+      cursor = lines_start + 288;
+      model_lose_next = 1'b1;
+      model_header(number + 16'd2, 511);
+      cursor = lines_start + 300;
+      flat_line(1'b1);
+      model_line(32, 1'b1);
+      cursor = lines_start + 332;
+      model_line(32, 1'b1);
+      model_count[4] += 125;
+
+      cursor = lines_start + 364;
+      for (int k = 3; k < 6; k++) begin
+        model_lose_next = 1'b1;
+        model_header(number + 16'(k), 511);
+      end
+      model_header(number + 16'd6, 511);
+      for (int k = 0; k < lost; k++)
+        model_lost_header(number + 16'd7 + 16'(k), 511);
+    endtask
+
+    // Two lines of two targets each, and the ping's records
+    static function void target_lines(int seed);
+      for (int l = 0; l < 2; l++) begin
+        for (int b = 0; b < 256; b++)
+          line_samples[b] = 8'd0;
+        for (int b = 20 + seed; b < 31 + seed + l; b++)
+          line_samples[b] = byte'('h50 + b % 5);
+        for (int b = 100 + 3 * seed; b < 104 + 3 * seed; b++)
+          line_samples[b] = byte'('h48 + l);
+        model_line(32, 1'b1);
+      end
+    endfunction
+
+    static task run_header_lost();
+      logic [31:0] data;
+      bit          err;
+      int          id_during;
+
+      expect_write(ADDR_CONFIG, CONFIG_FLAT, 1'b0, "CONFIG");
+      wait_transfers("CONFIG");
+      model_core_setting = CONFIG_FLAT;
+      wait_clk(220);
+
+      // A full queue whose four spare entries take four headers: nothing lost
+      crowd_queue(16'h0600, 0);
+      cursor += 800;
+      model_header(16'h0607, 511);
+      cursor += 3;
+      target_lines(1);
+      model_header(16'h0608, 511);
+      cursor += 3;
+      target_lines(2);
+      drain_outputs(300);
+      check_status("after a full queue with no header lost", 1'b1);
+
+      // A fifth and a sixth header in the same cycles are lost, and the lines
+      // after them belong to the ping of the fourth
+      crowd_queue(16'h0610, 2);
+      cursor += 800;
+      target_lines(3);
+      model_header(16'h0619, 511);
+      cursor += 3;
+      target_lines(4);
+      model_header(16'h061A, 511);
+      drain_outputs(300);
+      check_status("after two lost headers", 1'b1);
+      expect_read(12'h040, 32'd0, 1'b1, "read of the address after COUNT[7]");
+
+      // CLEAR empties HEADER_LOST with the other sticky bits
+      expect_write(ADDR_CONTROL, 32'd1, 1'b0, "CONTROL CLEAR");
+      wait_transfers("CLEAR");
+      for (int k = 0; k < 8; k++)
+        model_count[k] = 0;
+      model_header_lost = 1'b0;
+      check_status("after CLEAR", 1'b1);
+
+      // A lost header, then rst_n while its mark waits for the next token.
+      // PING is not read here, because its number after a lost header is open.
+      crowd_queue(16'h0620, 1);
+      wait_until(cursor + 600);
+      check_status("after a lost header before rst_n", 1'b0);
+      @(posedge clk);
+      #(clk_period * 0.3);
+      core_reset_now();
+      #(RST_MIN_NS / 2.0);
+      id_during = apb_post(1'b0, ADDR_STATUS, 32'd0);
+      #(RST_MIN_NS / 2.0);
+      rst_n = 1'b1;
+      apb_collect(id_during, data, err);
+      if (data !== 32'h0000_0200 || err)
+        fail($sformatf("STATUS during rst_n is %h, expected the core in reset with reset values", data));
+      wait_transfers("CONFIG after rst_n");
+      model_core_setting = CONFIG_FLAT;
+      wait_clk(100);
+
+      // The pings after the reset carry no mark
+      advance_cursor(4);
+      model_header(16'h0630, 511);
+      cursor += 3;
+      target_lines(5);
+      model_header(16'h0631, 511);
+      cursor += 3;
+      target_lines(6);
+      model_header(16'h0632, 511);
+      drain_outputs(300);
+      check_status("after rst_n", 1'b1);
+
+      clear_meets_loss();
+    endtask
+
+    // A CLEAR that arrives in the clk cycle in which a header token is lost.
+    // The event is lost with it, so HEADER_LOST reads 0, but the summary of
+    // the ping that holds the lost ping's lines keeps bit 27.
+    //
+    // We aim the CLEAR from two earlier sightings of the probes. The last
+    // full-queue scene gives the cycle of its loss after the scene's start,
+    // and a first CLEAR gives its own delay from the post to the core. That
+    // delay depends on where the post falls against pclk, so the aimed CLEAR
+    // is posted exactly CLOCK_REPEAT cycles after the first, when both clocks
+    // stand as they did then.
+    static task clear_meets_loss();
+      int unsigned loss_offset;
+      int unsigned clear_post;
+      int unsigned clear_delay;
+      int unsigned aimed;
+      int          losses_before;
+      logic [63:0] summary;
+
+      if (!probes_bound) begin
+        $display("header_lost: no probes bound, so the CLEAR in the cycle of a lost header is left out");
+        return;
+      end
+      if (token_loss_cycles.size() == 0 || crowd_starts.size() == 0) begin
+        fail("bench: no header token was seen lost before the same-cycle CLEAR");
+        return;
+      end
+      loss_offset = token_loss_cycles[$] - crowd_starts[$];
+
+      // First CLEAR, which finds nothing to clear
+      advance_cursor(4);
+      clear_post = cursor;
+      stim_insert(clear_post, KIND_CLEAR, 64'd0);
+      wait_until(clear_post + 1);
+      wait_transfers("first CLEAR");
+      if (clear_cycles.size() == 0 || clear_cycles[$] < clear_post) begin
+        fail("bench: the first CLEAR was never seen in the core");
+        return;
+      end
+      clear_delay = clear_cycles[$] - clear_post;
+      for (int k = 0; k < 8; k++)
+        model_count[k] = 0;
+
+      // Aimed CLEAR and a scene with one lost header
+      clear_post += CLOCK_REPEAT;
+      aimed = clear_post + clear_delay;
+      losses_before = token_loss_cycles.size();
+      cursor = aimed - loss_offset;
+      crowd_queue(16'h0640, 1);
+      stim_insert(clear_post, KIND_CLEAR, 64'd0);
+
+      // The combs' 125 drops reach the queue before the lost token, so the
+      // CLEAR takes them too. Only the overruns after it count.
+      model_count[4] = 0;
+      model_header_lost = 1'b0;
+
+      cursor += 800;
+      target_lines(7);
+      model_header(16'h0648, 511);
+      cursor += 3;
+      target_lines(8);
+      model_header(16'h0649, 511);
+      drain_outputs(300);
+
+      // The probes must have seen both in the aimed cycle
+      if (token_loss_cycles.size() != losses_before + 1 || token_loss_cycles[$] != aimed
+          || clear_cycles[$] != aimed) begin
+        fail($sformatf("CLEAR aimed at cycle %0d acted in cycle %0d, and %0d header tokens were lost, the last in cycle %0d",
+                       aimed, clear_cycles[$], token_loss_cycles.size() - losses_before, token_loss_cycles[$]));
+        $error("the CLEAR missed the cycle of the lost header");
+      end else
+        $display("header_lost: CLEAR and the lost header token both in cycle %0d", aimed);
+
+      check_status("after a CLEAR in the cycle of a lost header", 1'b1);
+      summary = ping_summaries.exists(16'h0646) ? ping_summaries[16'h0646] : 64'd0;
+      if (!ping_summaries.exists(16'h0646) || summary[27] !== 1'b1)
+        fail($sformatf("summary of ping 0646, which holds the lines of the lost ping 0647, is %h without bit 27",
+                       summary));
+    endtask
+
   endclass
 
   // ---------------------------------------------------------------------
@@ -2161,6 +2466,7 @@
       "resets":       steps::run_resets();
       "cdc":          steps::run_cdc();
       "backpressure": steps::run_backpressure();
+      "header_lost":  steps::run_header_lost();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     steps::finish_run();
