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
@@ -183,6 +189,7 @@
     $display("BENCH FAIL %s: %s", test_name, message);
     if (fails >= MAX_FAILS) begin
       $display("BENCH FAIL %s: stopped after %0d failures", test_name, fails);
+      $error("%s: %0d failures", test_name, fails);
       $finish;
     end
   endfunction
@@ -217,6 +224,22 @@
   bit          run_open = 1'b0;
   int          summary_drops = 0;
 
+  // Headers whose token the token queue refused, so their lines count in the
+  // ping before, and the pings whose summary must carry bit 27
+  logic [15:0] lost_header_numbers[$];
+  bit          marked_pings [int];
+
+  // Filled by the probes that the change's bench run binds into this bench:
+  // cycles in which a CLEAR acts in the core, and cycles in which the token
+  // queue refuses a header token
+  bit          probes_bound = 1'b0;
+  int unsigned clear_cycles[$];
+  int unsigned token_loss_cycles[$];
+
+  // Start cycles of the scenes with refused headers, and the last summary of each ping
+  int unsigned scene_starts[$];
+  logic [63:0] ping_summaries [int];
+
   // ---------------------------------------------------------------------
   // Beam stream driver
 
@@ -319,11 +342,20 @@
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
@@ -332,6 +364,8 @@
     headers_taken.delete();
     ping_numbers.delete();
     ping_runs.delete();
+    lost_header_numbers.delete();
+    marked_pings.delete();
     run_open = 1'b0;
     summary_drops = 0;
   endfunction
@@ -480,15 +514,20 @@
   function automatic void parse_region_beat(logic last, logic [63:0] data);
     int regions;
     int kind;
+    bit marked;
     if (ping_beat == 0) begin
       regions = data[24:16];
       ping_beats = 1 + 3 * regions;
       ping_seen_number = data[15:0];
       pings_sent_seen++;
       summaries_seen.push_back(data);
+      ping_summaries[int'(data[15:0])] = data;
       check_run_total(data);
-      if (regions > 256 || data[27] !== 1'b0)
+      if (regions > 256)
         fail($sformatf("region beat %0d: bad summary %h", region_index, data));
+      marked = marked_pings.exists(int'(data[15:0]));
+      if (data[27] !== marked)
+        fail($sformatf("summary of ping %h is %h with bit 27 %b, expected %b", data[15:0], data, data[27], marked));
     end else begin
       kind = (ping_beat - 1) % 3;
       if (kind == 0) begin
@@ -748,9 +787,12 @@
   logic [31:0]  model_ping_setting = CONFIG_DEFAULT;
   logic [31:0]  model_core_setting = CONFIG_DEFAULT;
   int           model_lines = 0;
+  int           model_line_number = 0;
   int           model_lost = 0;
   int           model_lost_before = 0;
   int           model_count [0:7];
+  bit           model_header_lost = 1'b0;
+  bit           model_ping_marked = 1'b0;
 
   // Lines of the open ping
   byte unsigned model_samples [0:PING_LINES-1][0:255];
@@ -910,6 +952,7 @@
       model_lost_before = 0;
       model_last_header = 16'd0;
       model_core_setting = CONFIG_DEFAULT;
+      model_header_lost = 1'b0;
       for (int k = 0; k < 8; k++)
         model_count[k] = 0;
       strays_driven = 0;
@@ -1007,6 +1050,7 @@
         summary = 64'd0;
         summary[15:0] = model_ping_number;
         summary[24:16] = 9'(regions);
+        summary[27] = model_ping_marked;
         summary[31:28] = (model_lost_before > 15) ? 4'd15 : 4'(model_lost_before);
         summary[47:32] = (runs > 65535) ? 16'hFFFF : 16'(runs);
         beat.zero = 3'd0;
@@ -1081,31 +1125,64 @@
       model_last_header = number;
       model_range = range;
       model_ping_setting = model_core_setting;
+      model_ping_marked = 1'b0;
       model_lines = 0;
+      model_line_number = 0;
+    endfunction
+
+    // A header at the cursor whose token the token queue refuses. Its lines
+    // join the open ping, whose summary then carries the mark. Their line
+    // numbers start from 0 again at this header, so they land on the open
+    // ping's own line numbers. The records stay exact only where the later
+    // of two such lines is empty, which model_line checks.
+    static function void model_lost_header(logic [15:0] number, int range);
+      logic [63:0] data;
+      data = prng();
+      data[8:0] = 9'(range);
+      data[31:16] = number;
+      stim_insert(cursor, KIND_HEADER, data);
+      cursor++;
+      if (model_lines != 0 && (range != model_range || model_core_setting != model_ping_setting))
+        fail($sformatf("bench: refused header %h changes the settings of the lines it joins", number));
+      lost_header_numbers.push_back(number);
+      marked_pings[int'(model_ping_number)] = 1'b1;
+      model_last_header = number;
+      model_header_lost = 1'b1;
+      model_ping_marked = 1'b1;
+      model_range = range;
+      model_ping_setting = model_core_setting;
+      model_line_number = 0;
     endfunction
 
     // The line in line_samples at the cursor, which then moves on by one line period
     static function void model_line(int beats, bit exact);
       int line_number;
-      line_number = (model_lines > 511) ? 511 : model_lines;
+      line_number = (model_line_number > 511) ? 511 : model_line_number;
       for (int k = 0; k < beats; k++)
         stim_insert(cursor + k, (k == 0) ? KIND_FIRST : KIND_BEAT, beat_of(k, 1'b0));
       if (beats < 32)
         model_count[0]++;
       if (!model_in_ping)
         model_count[3]++;
-      if (model_in_ping && model_lines < PING_LINES) begin
+      if (model_in_ping && model_line_number < model_lines) begin
         for (int b = 0; b < 256; b++)
-          model_samples[model_lines][b] = line_samples[b];
-        model_beats[model_lines] = beats;
+          if (line_samples[b] != 8'd0)
+            fail($sformatf("bench: a line after a refused header meets line %0d of its ping", model_line_number));
+      end else if (model_in_ping && model_line_number < PING_LINES) begin
+        for (int b = 0; b < 256; b++)
+          model_samples[model_line_number][b] = line_samples[b];
+        model_beats[model_line_number] = beats;
       end
       if (exact) begin
         mask_and_detect(beats, line_number, model_range, model_ping_setting, !model_in_ping);
         for (int k = 0; k < beats; k++)
           expected_mask.push_back({32'(cursor + k + LATENCY), 7'd0, k == 0, detect_of(k), beat_of(k, 1'b1)});
       end
-      if (model_in_ping)
-        model_lines++;
+      if (model_in_ping) begin
+        model_line_number++;
+        if (model_line_number > model_lines)
+          model_lines = model_line_number;
+      end
       cursor += LINE_GAP;
     endfunction
 
@@ -1180,8 +1257,9 @@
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
@@ -1208,8 +1286,10 @@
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
 
@@ -1604,6 +1684,7 @@
       model_in_ping = 1'b1;
       model_ping_lost = 1'b0;
       model_lines = 0;
+      model_line_number = 0;
       model_last_header = model_ping_number;
       cursor = base + cutoff + 1;
       drain_outputs(300);
@@ -2309,6 +2390,322 @@
       check_status("after random ready", 1'b1);
     endtask
 
+    // ---------------------------------------------------------------------
+    // Header tokens refused by the token queue
+
+    // A full row, or a comb of the even beams below beam width
+    static function void flat_line(bit comb, int width = 256);
+      for (int b = 0; b < 256; b++)
+        line_samples[b] = (comb && (b % 2 == 1 || b >= width)) ? 8'd0 : byte'('h40 + b % 8);
+    endfunction
+
+    // The line in line_samples at the cursor, with the cursor moved to the
+    // cycle right after its last beat
+    static function void fast_line_samples();
+      model_line(32, 1'b1);
+      cursor -= LINE_GAP - 32;
+    endfunction
+
+    // A row or a comb there, in the same way
+    static function void fast_line(bit comb, int width = 256);
+      flat_line(comb, width);
+      fast_line_samples();
+    endfunction
+
+    // A comb, a full row and two combs back to back, then headers four
+    // cycles apart with consecutive ping numbers and no line between them.
+    // Each joins the place of the first, so they take one place and none is
+    // refused while the labeler is still on the lines. The queue drops runs
+    // of the last combs, which we read from the summary instead of modelling
+    // them.
+    static task headers_behind_lines(logic [15:0] number, int headers);
+      advance_cursor(4);
+      model_header(number, 511);
+      cursor += 3;
+      fast_line(1'b1);
+      fast_line(1'b0);
+      fast_line(1'b1);
+      fast_line(1'b1);
+      for (int k = 1; k <= headers; k++) begin
+        model_header(number + 16'(k), 511);
+        cursor += 3;
+      end
+    endtask
+
+    // Two empty pings after a scene whose records the bench does not model.
+    // The second starts a ping whose predecessor sent a summary with no
+    // region, so the records after it are exact again.
+    static task settle(logic [15:0] number);
+      region_exact = 1'b0;
+      advance_cursor(4);
+      model_header(number, 511);
+      cursor += 200;
+      model_header(number + 16'd1, 511);
+      drain_outputs(300);
+      while (!ping_summaries.exists(int'(number)) && now < cursor + 20000)
+        @(negedge clk);
+      if (!ping_summaries.exists(int'(number)))
+        fail($sformatf("summary of the empty ping %h never came", number));
+      region_exact = 1'b1;
+      model_previous_valid = 1'b1;
+      model_previous_count = 0;
+      model_lost = 0;
+      model_lost_before = 0;
+    endtask
+
+    // Two short runs in one line, placed by the seed
+    static function void pair_line(int seed, int widen);
+      for (int b = 0; b < 256; b++)
+        line_samples[b] = 8'd0;
+      for (int b = 20 + seed; b < 31 + seed + widen; b++)
+        line_samples[b] = byte'('h50 + b % 5);
+      for (int b = 100 + 3 * seed; b < 104 + 3 * seed; b++)
+        line_samples[b] = byte'('h48 + widen);
+    endfunction
+
+    // One run over beams 200 to 207
+    static function void end_run_line();
+      for (int b = 0; b < 256; b++)
+        line_samples[b] = (b >= 200 && b < 208) ? byte'('h58) : 8'd0;
+    endfunction
+
+    // Four token places in use, the newest closed by a run, and headers
+    // that find no place.
+    //
+    // Ping H (number) is a full row, a comb and a full row back to back. The
+    // last row reads the 128 runs of the comb one a cycle after the comb's
+    // own walk, so H's last run retires about 190 cycles after header T1
+    // reaches the queue. Headers T1 to T4 (number + 1 to number + 4) each
+    // follow a line of runs, so each starts a place of its own: T1 and T2
+    // follow two short runs, T3 a comb of 96 runs and T4 one run. The
+    // refused headers come next, four cycles apart with the numbers that
+    // follow T4's, from 132 to 160 cycles after T1. All four places still
+    // wait and the newest has a run since its token, so each is refused and
+    // its lines join T4's ping. The last one's lines are an empty line and
+    // two target lines, numbered 0 to 2 from that header, so the targets
+    // stand on lines 1 and 2 below T4's line 0. The queue holds about 100
+    // runs at most and drops none.
+    //
+    // The places are taken one at a time as the run before each retires. T1
+    // ends H and opens the other half. T2 comes two cycles later and opens
+    // H's half, which H's close holds for at least its four record beats,
+    // and T3 opens T1's half, whose close waits behind H's, so both are lost
+    // and their runs are dropped one a cycle. H's close takes at most 63
+    // cycles (one region, an empty ping before it) plus the few cycles in
+    // which T1 uses a shared port, well inside the 96 cycles of T3's comb.
+    // So T4 finds H's half free and lives, with two lost pings before it.
+    // Header E comes once every close has ended, ends T4's ping and carries
+    // the mark.
+    static task refuse_behind_walk(logic [15:0] number, int refused, int seed, bit end_ping);
+      int unsigned lines_start;
+      advance_cursor(4);
+      scene_starts.push_back(cursor);
+      lines_start = cursor;
+      model_header(number, 511);
+      fast_line(1'b0);
+      fast_line(1'b1);
+      fast_line(1'b0);
+
+      model_header(number + 16'd1, 511);
+      pair_line(seed, 0);
+      fast_line_samples();
+      model_lose_next = 1'b1;
+      model_header(number + 16'd2, 511);
+      pair_line(seed + 1, 0);
+      fast_line_samples();
+      model_lose_next = 1'b1;
+      model_header(number + 16'd3, 511);
+      fast_line(1'b1, 192);
+      model_header(number + 16'd4, 511);
+      end_run_line();
+      fast_line_samples();
+
+      for (int k = 0; k < refused; k++) begin
+        model_lost_header(number + 16'd5 + 16'(k), 511);
+        cursor += 3;
+      end
+      for (int b = 0; b < 256; b++)
+        line_samples[b] = 8'd0;
+      fast_line_samples();
+      pair_line(seed, 0);
+      fast_line_samples();
+      pair_line(seed, 1);
+      fast_line_samples();
+
+      if (end_ping) begin
+        cursor = lines_start + 700;
+        model_header(number + 16'd5 + 16'(refused), 511);
+      end
+    endtask
+
+    static function void expect_mark(logic [15:0] number);
+      if (!ping_summaries.exists(int'(number)))
+        fail($sformatf("summary of ping %h, which holds the lines of a refused header, never came", number));
+      else if (ping_summaries[int'(number)][27] !== 1'b1)
+        fail($sformatf("summary of ping %h, which holds the lines of a refused header, is %h without bit 27",
+                       number, ping_summaries[int'(number)]));
+    endfunction
+
+    static task run_header_lost();
+      logic [31:0] data;
+      bit          err;
+      int          id_during;
+      int          first_summary;
+      int          drops;
+
+      expect_write(ADDR_CONFIG, CONFIG_FLAT, 1'b0, "CONFIG");
+      wait_transfers("CONFIG");
+      model_core_setting = CONFIG_FLAT;
+      wait_clk(220);
+
+      // Eight headers behind lines that overflow the queue: none is refused.
+      // The 385 runs enter over 128 cycles, in which the labeler takes at
+      // most 128 of them, so at least 125 find the queue full.
+      region_exact = 1'b0;
+      first_summary = summaries_seen.size();
+      headers_behind_lines(16'h0700, 8);
+      drain_outputs(8000);
+      repeat (30) @(negedge pclk);
+      drops = 0;
+      for (int i = first_summary; i < summaries_seen.size(); i++)
+        drops += summaries_seen[i][63:48];
+      apb_read(ADDR_COUNT + 12'd16, data, err);
+      if (err || data !== 32'(drops) || drops < 125)
+        fail($sformatf("eight headers behind a full queue: RUN_DROP %0d, the summaries dropped %0d runs, at least 125 expected",
+                       data, drops));
+      apb_read(ADDR_STATUS, data, err);
+      if (err || data[11] !== 1'b0 || data[4] !== 1'b1 || data[10] !== 1'b1)
+        fail($sformatf("eight headers behind a full queue: STATUS %h, expected RUN_DROP and no HEADER_LOST", data));
+      $display("header_lost: eight headers behind a full queue, STATUS %h, RUN_DROP %0d", data, drops);
+      expect_write(ADDR_CONTROL, 32'd1, 1'b0, "CONTROL CLEAR");
+      wait_transfers("CLEAR");
+      for (int k = 0; k < 8; k++)
+        model_count[k] = 0;
+      settle(16'h0710);
+      check_status("after eight headers behind a full queue", 1'b1);
+
+      // Refused headers set HEADER_LOST and mark the ping that holds their lines
+      refuse_behind_walk(16'h1000, 8, 1, 1'b1);
+      drain_outputs(300);
+      check_status("after eight refused headers", 1'b1);
+      expect_mark(16'h1004);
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
+      // The next refusal sets it again
+      refuse_behind_walk(16'h2000, 3, 2, 1'b1);
+      drain_outputs(300);
+      check_status("after three more refused headers", 1'b1);
+      expect_mark(16'h2004);
+
+      // A refused header, then rst_n while its mark waits for the next token
+      refuse_behind_walk(16'h3000, 1, 3, 1'b0);
+      wait_until(cursor + 600);
+      check_status("after a refused header before rst_n", 1'b1);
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
+      model_header(16'h3800, 511);
+      cursor += 3;
+      pair_line(5, 0);
+      model_line(32, 1'b1);
+      model_header(16'h3801, 511);
+      cursor += 3;
+      pair_line(6, 0);
+      model_line(32, 1'b1);
+      model_header(16'h3802, 511);
+      drain_outputs(300);
+      check_status("after rst_n", 1'b1);
+
+      clear_meets_loss();
+    endtask
+
+    // A CLEAR that arrives in the clk cycle in which a header token is
+    // refused. The event is lost with it, so HEADER_LOST reads 0, but the
+    // summary of the ping that holds the refused ping's lines keeps bit 27.
+    //
+    // We aim the CLEAR from two earlier sightings of the probes. The last
+    // scene gives the cycle of its refusal after the scene's start, and a
+    // first CLEAR gives its own delay from the post to the core. That delay
+    // depends on where the post falls against pclk, so the aimed CLEAR is
+    // posted exactly CLOCK_REPEAT cycles after the first, when both clocks
+    // stand as they did then.
+    static task clear_meets_loss();
+      int unsigned loss_offset;
+      int unsigned clear_post;
+      int unsigned clear_delay;
+      int unsigned aimed;
+      int          losses_before;
+
+      if (!probes_bound) begin
+        $display("header_lost: no probes bound, so the CLEAR in the cycle of a refused header is left out");
+        return;
+      end
+      if (token_loss_cycles.size() == 0 || scene_starts.size() == 0) begin
+        fail("bench: no header token was seen refused before the same-cycle CLEAR");
+        return;
+      end
+      loss_offset = token_loss_cycles[$] - scene_starts[$];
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
+      // Aimed CLEAR and a scene with one refused header
+      clear_post += CLOCK_REPEAT;
+      aimed = clear_post + clear_delay;
+      losses_before = token_loss_cycles.size();
+      cursor = aimed - loss_offset;
+      refuse_behind_walk(16'h4000, 1, 7, 1'b1);
+      stim_insert(clear_post, KIND_CLEAR, 64'd0);
+
+      // The scene's overruns all come after the CLEAR
+      model_header_lost = 1'b0;
+      drain_outputs(300);
+
+      // The probes must have seen both in the aimed cycle
+      if (token_loss_cycles.size() != losses_before + 1 || token_loss_cycles[$] != aimed
+          || clear_cycles[$] != aimed) begin
+        fail($sformatf("CLEAR aimed at cycle %0d acted in cycle %0d, and %0d header tokens were refused, the last in cycle %0d",
+                       aimed, clear_cycles[$], token_loss_cycles.size() - losses_before, token_loss_cycles[$]));
+        $error("the CLEAR missed the cycle of the refused header");
+      end else
+        $display("header_lost: CLEAR and the refused header token both in cycle %0d", aimed);
+
+      check_status("after a CLEAR in the cycle of a refused header", 1'b1);
+      expect_mark(16'h4004);
+    endtask
+
   endclass
 
   // ---------------------------------------------------------------------
@@ -2325,6 +2722,7 @@
       "cdc":          steps::run_cdc();
       "backpressure": steps::run_backpressure();
       "header_burst": steps::run_header_burst();
+      "header_lost":  steps::run_header_lost();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     steps::finish_run();
