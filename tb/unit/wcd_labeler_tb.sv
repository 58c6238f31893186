// Unit testbench of the run queue and labeler against an 8-connected flood fill
module wcd_labeler_tb;

  localparam MAX_PINGS = 40;
  localparam MAX_RUNS  = 400000;
  localparam MAX_ITEMS = 420000;

  // Clock and reset
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #5 clk = ~clk;

  // Stimulus
  reg  [3:0]  run_valid;
  reg  [41:0] run_entry [0:3];

  // Queue to labeler
  wire        queue_valid;
  wire [41:0] queue_entry;
  wire        queue_next_valid;
  wire [41:0] queue_next_entry;
  wire        queue_pop;
  wire        err_run_drop;
  wire [2:0]  err_run_drop_count;

  // LBL_RUN
  wire        run_p0_en;
  wire        run_p0_we;
  wire [7:0]  run_p0_addr;
  wire [3:0]  run_p0_wmask;
  wire [31:0] run_p0_wdata;
  wire [31:0] run_p0_rdata;
  wire        run_p1_en;
  wire [7:0]  run_p1_addr;
  wire [31:0] run_p1_rdata;

  // Labeler outputs
  wire        eq_wr_en;
  wire [8:0]  eq_wr_addr;
  wire [8:0]  eq_wr_data;
  reg  [1:0]  half_busy;
  wire        label_valid;
  wire        label_new;
  wire [8:0]  label_id;
  wire [8:0]  label_line;
  wire [7:0]  label_start;
  wire [7:0]  label_end;
  wire [15:0] label_intensity;
  wire [14:0] label_beam_sum;
  wire        token_valid;
  wire        token_end_active;
  wire [15:0] token_end_ping;
  wire        token_end_half;
  wire        token_end_lost;
  wire [8:0]  token_end_labels;
  wire [15:0] token_end_runs;
  wire [15:0] token_end_drops;
  wire        token_end_label_full;
  wire        token_end_queue_drop;
  wire        err_label_full;
  wire        err_overrun;

  wcd_run_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .run_valid          (run_valid),
    .run_entry0         (run_entry[0]),
    .run_entry1         (run_entry[1]),
    .run_entry2         (run_entry[2]),
    .run_entry3         (run_entry[3]),
    .queue_valid        (queue_valid),
    .queue_entry        (queue_entry),
    .queue_next_valid   (queue_next_valid),
    .queue_next_entry   (queue_next_entry),
    .queue_pop          (queue_pop),
    .err_run_drop       (err_run_drop),
    .err_run_drop_count (err_run_drop_count)
  );

  wcd_labeler u_labeler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .queue_valid          (queue_valid),
    .queue_entry          (queue_entry),
    .queue_next_valid     (queue_next_valid),
    .queue_next_entry     (queue_next_entry),
    .queue_pop            (queue_pop),
    .run_p0_en            (run_p0_en),
    .run_p0_we            (run_p0_we),
    .run_p0_addr          (run_p0_addr),
    .run_p0_wmask         (run_p0_wmask),
    .run_p0_wdata         (run_p0_wdata),
    .run_p0_rdata         (run_p0_rdata),
    .run_p1_en            (run_p1_en),
    .run_p1_addr          (run_p1_addr),
    .run_p1_rdata         (run_p1_rdata),
    .eq_wr_en             (eq_wr_en),
    .eq_wr_addr           (eq_wr_addr),
    .eq_wr_data           (eq_wr_data),
    .half_busy            (half_busy),
    .label_valid          (label_valid),
    .label_new            (label_new),
    .label_id             (label_id),
    .label_line           (label_line),
    .label_start          (label_start),
    .label_end            (label_end),
    .label_intensity      (label_intensity),
    .label_beam_sum       (label_beam_sum),
    .token_valid          (token_valid),
    .token_end_active     (token_end_active),
    .token_end_ping       (token_end_ping),
    .token_end_half       (token_end_half),
    .token_end_lost       (token_end_lost),
    .token_end_labels     (token_end_labels),
    .token_end_runs       (token_end_runs),
    .token_end_drops      (token_end_drops),
    .token_end_label_full (token_end_label_full),
    .token_end_queue_drop (token_end_queue_drop),
    .err_label_full       (err_label_full),
    .err_overrun          (err_overrun)
  );

  wcd_sram_256x32 u_lbl_run (
    .clk      (clk),
    .p0_en    (run_p0_en),
    .p0_we    (run_p0_we),
    .p0_addr  (run_p0_addr),
    .p0_wmask (run_p0_wmask),
    .p0_wdata (run_p0_wdata),
    .p0_rdata (run_p0_rdata),
    .p1_en    (run_p1_en),
    .p1_addr  (run_p1_addr),
    .p1_rdata (run_p1_rdata)
  );

  // Ping plan
  int  ping_count;
  int  ping_first_run [MAX_PINGS];
  int  ping_runs      [MAX_PINGS];
  int  ping_lines     [MAX_PINGS];
  bit  ping_lost      [MAX_PINGS];
  int  ping_line_cycles [MAX_PINGS];
  string ping_name    [MAX_PINGS];

  // Runs of every ping in raster order
  int  run_total;
  int  run_line   [MAX_RUNS];
  int  run_start  [MAX_RUNS];
  int  run_end    [MAX_RUNS];
  int  run_value  [MAX_RUNS];
  bit  run_qdrop  [MAX_RUNS];
  bit  run_kept   [MAX_RUNS];
  bit  run_fresh  [MAX_RUNS];
  int  run_label  [MAX_RUNS];

  // Input items, one cycle each: a token or up to four runs
  int  item_total;
  int  item_cycle [MAX_ITEMS];
  int  item_ping  [MAX_ITEMS];
  int  item_first [MAX_ITEMS];
  int  item_count [MAX_ITEMS];

  // Image of the ping being built
  bit  image [0:510][0:255];

  int  failures;
  int  seed;

  function automatic int random_below(int limit);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7fffff) % limit;
  endfunction

  task automatic clear_image();
    for (int l = 0; l < 511; l++)
      for (int b = 0; b < 256; b++)
        image[l][b] = 1'b0;
  endtask

  // Image to runs and input items
  int next_cycle;

  task automatic add_ping(string name, int lines, int line_cycles, bit lost);
    int p;
    p = ping_count;
    ping_count++;
    ping_name[p] = name;
    ping_lines[p] = lines;
    ping_lost[p] = lost;
    ping_line_cycles[p] = line_cycles;
    ping_first_run[p] = run_total;

    // Header token
    item_cycle[item_total] = next_cycle;
    item_ping[item_total] = p;
    item_first[item_total] = -1;
    item_count[item_total] = 0;
    item_total++;
    next_cycle += 2;

    for (int l = 0; l < lines; l++) begin
      int beat_runs [32];
      int beat_first [32];
      for (int k = 0; k < 32; k++) begin
        beat_runs[k] = 0;
        beat_first[k] = -1;
      end
      for (int b = 0; b < 256; b++) begin
        if (image[l][b] && (b == 0 || !image[l][b - 1])) begin
          int e;
          e = b;
          while (e < 255 && image[l][e + 1])
            e++;
          run_line[run_total] = l;
          run_start[run_total] = b;
          run_end[run_total] = e;
          run_value[run_total] = random_below(65536);
          run_qdrop[run_total] = 1'b0;
          run_kept[run_total] = 1'b0;
          run_fresh[run_total] = 1'b0;
          run_label[run_total] = -1;
          if (beat_first[e / 8] < 0)
            beat_first[e / 8] = run_total;
          beat_runs[e / 8]++;
          run_total++;
        end
      end
      for (int k = 0; k < 32; k++) begin
        if (beat_runs[k] > 0) begin
          item_cycle[item_total] = next_cycle + 3 + k;
          item_ping[item_total] = p;
          item_first[item_total] = beat_first[k];
          item_count[item_total] = beat_runs[k];
          item_total++;
        end
      end
      next_cycle += line_cycles;
    end
    ping_runs[p] = run_total - ping_first_run[p];
    next_cycle += 40;
  endtask

  // Shapes
  task automatic draw_box(int line0, int line1, int beam0, int beam1);
    for (int l = line0; l <= line1; l++)
      for (int b = beam0; b <= beam1; b++)
        if (l >= 0 && l < 511 && b >= 0 && b < 256)
          image[l][b] = 1'b1;
  endtask

  task automatic draw_spiral(int line0, int beam0, int size);
    int top, bottom, left, right;
    top = line0;
    bottom = line0 + size - 1;
    left = beam0;
    right = beam0 + size - 1;
    while (top <= bottom && left <= right) begin
      draw_box(top, top, left, right);
      draw_box(top, bottom, right, right);
      if (bottom - top >= 2)
        draw_box(bottom, bottom, left, right);
      if (right - left >= 4)
        draw_box(top + 2, bottom, left, left);
      top += 2;
      bottom -= 2;
      left += 2;
      right -= 2;
      if (top <= bottom)
        draw_box(top, top, left - 2, left);
    end
  endtask

  task automatic draw_random(int lines, int percent);
    for (int l = 0; l < lines; l++)
      for (int b = 0; b < 256; b++)
        image[l][b] = (random_below(100) < percent);
  endtask

  task automatic draw_comb(int lines, int phase);
    for (int l = 0; l < lines; l++)
      for (int b = 0; b < 256; b++)
        image[l][b] = ((b + l + phase) % 2 == 0);
  endtask

  // Expected labeling, in raster order as the broadcast arrives
  int  check_ping;
  int  check_run;
  int  check_new_labels;
  int  prev_first;
  int  prev_last;
  int  cur_first;
  int  cur_line;
  int  label_half;
  int  lost_streak_half;
  int  eq_table [512];

  function automatic bit touches_kept(int r);
    for (int q = prev_first; q <= prev_last; q++)
      if (run_kept[q] && run_start[q] <= run_end[r] + 1 && run_start[r] <= run_end[q] + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // Decide the next run that should be broadcast, skipping dropped ones
  int label_drops_expected;

  function automatic int expected_next();
    int last;
    last = ping_first_run[check_ping] + ping_runs[check_ping];
    while (check_run < last) begin
      int r;
      r = check_run;
      if (run_line[r] != cur_line) begin
        if (run_line[r] == cur_line + 1) begin
          prev_first = cur_first;
          prev_last = r - 1;
        end else begin
          prev_first = 0;
          prev_last = -1;
        end
        cur_line = run_line[r];
        cur_first = r;
      end
      check_run++;
      if (!run_qdrop[r]) begin
        if (touches_kept(r)) begin
          run_kept[r] = 1'b1;
          return r;
        end
        if (check_new_labels < 256) begin
          run_kept[r] = 1'b1;
          run_fresh[r] = 1'b1;
          check_new_labels++;
          return r;
        end
        label_drops_expected++;
      end
    end
    return -1;
  endfunction

  // Flood fill of the kept cells of one ping
  int region_of [0:510][0:255];
  int fill_stack [0:130815];

  task automatic flood_fill(int p, output int regions);
    int top;
    for (int l = 0; l < 511; l++)
      for (int b = 0; b < 256; b++)
        region_of[l][b] = -2;
    for (int r = ping_first_run[p]; r < ping_first_run[p] + ping_runs[p]; r++)
      if (run_kept[r])
        for (int b = run_start[r]; b <= run_end[r]; b++)
          region_of[run_line[r]][b] = -1;
    regions = 0;
    for (int l = 0; l < 511; l++) begin
      for (int b = 0; b < 256; b++) begin
        if (region_of[l][b] == -1) begin
          region_of[l][b] = regions;
          top = 0;
          fill_stack[top] = l * 256 + b;
          top++;
          while (top > 0) begin
            int cl, cb;
            top--;
            cl = fill_stack[top] / 256;
            cb = fill_stack[top] % 256;
            for (int dl = -1; dl <= 1; dl++)
              for (int db = -1; db <= 1; db++)
                if (cl + dl >= 0 && cl + dl < 511 && cb + db >= 0 && cb + db < 256)
                  if (region_of[cl + dl][cb + db] == -1) begin
                    region_of[cl + dl][cb + db] = regions;
                    fill_stack[top] = (cl + dl) * 256 + cb + db;
                    top++;
                  end
          end
          regions++;
        end
      end
    end
  endtask

  function automatic int resolve(int label);
    int x;
    x = label;
    for (int k = 0; k < 600 && eq_table[x] != x; k++)
      x = eq_table[x];
    return x;
  endfunction

  // Region comparison at the end of a ping
  int root_region [512];
  int region_root [65536];

  task automatic check_regions(int p);
    int regions;
    int mismatches;
    flood_fill(p, regions);
    for (int k = 0; k < 512; k++)
      root_region[k] = -1;
    for (int k = 0; k < regions; k++)
      region_root[k] = -1;
    mismatches = 0;
    for (int r = ping_first_run[p]; r < ping_first_run[p] + ping_runs[p]; r++) begin
      if (run_kept[r]) begin
        int region;
        int root;
        region = region_of[run_line[r]][run_start[r]];
        root = resolve(run_label[r]);
        if (run_label[r] < 0) begin
          mismatches++;
        end else begin
          if (root_region[root] < 0)
            root_region[root] = region;
          if (region_root[region] < 0)
            region_root[region] = root;
          if (root_region[root] != region || region_root[region] != root)
            mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      $display("FAIL ping %0d (%s): %0d runs disagree with the flood fill of %0d regions", p, ping_name[p], mismatches, regions);
      failures++;
    end else begin
      $display("ping %0d (%s): %0d runs, %0d labels, %0d regions match the flood fill", p, ping_name[p], ping_runs[p], check_new_labels, regions);
    end
  endtask

  // Monitor, on the falling edge so that registered outputs are settled
  int cycle;
  int tokens_seen;
  int queue_drops_ping;
  int queue_drops_total;
  int label_full_pulses;
  int overrun_pulses;
  int line_first_cycle [0:510];
  int line_first_idle [0:510];
  int idle_cycles;
  int max_occupancy;
  int expected_half;
  int last_driven_first;
  int last_driven_count;

  task automatic start_check(int p);
    check_ping = p;
    check_run = ping_first_run[p];
    check_new_labels = 0;
    prev_first = 0;
    prev_last = -1;
    cur_first = 0;
    cur_line = -10;
    label_drops_expected = 0;
    queue_drops_ping = 0;
    for (int l = 0; l < 511; l++)
      line_first_cycle[l] = -1;
  endtask

  task automatic end_check(int p);
    int expected_drops;
    int expected_runs;
    int r;
    r = ping_lost[p] ? -1 : expected_next();
    if (r >= 0) begin
      $display("FAIL ping %0d: run at line %0d beam %0d was never labeled", p, run_line[r], run_start[r]);
      failures++;
    end
    expected_runs = 0;
    for (int k = ping_first_run[p]; k < ping_first_run[p] + ping_runs[p]; k++)
      if (run_kept[k])
        expected_runs++;
    expected_drops = ping_lost[p] ? ping_runs[p] : ping_runs[p] - expected_runs;
    if (!token_end_active || token_end_ping != p[15:0] || token_end_lost != ping_lost[p] || token_end_half != expected_half[0]) begin
      $display("FAIL ping %0d: token figures active %0d ping %0d lost %0d half %0d", p, token_end_active, token_end_ping, token_end_lost, token_end_half);
      failures++;
    end
    if (!ping_lost[p] && (token_end_labels != check_new_labels || token_end_runs != expected_runs[15:0] || token_end_label_full != (label_drops_expected > 0))) begin
      $display("FAIL ping %0d: token labels %0d runs %0d full %0d, expected %0d %0d %0d", p, token_end_labels, token_end_runs, token_end_label_full, check_new_labels, expected_runs, label_drops_expected > 0);
      failures++;
    end
    if (token_end_drops != expected_drops[15:0] || token_end_queue_drop != (queue_drops_ping > 0)) begin
      $display("FAIL ping %0d: token drops %0d queue flag %0d, expected %0d %0d", p, token_end_drops, token_end_queue_drop, expected_drops, queue_drops_ping > 0);
      failures++;
    end
    if (ping_line_cycles[p] >= 128 && queue_drops_ping != 0) begin
      $display("FAIL ping %0d: %0d runs dropped by the queue at a legal line rate", p, queue_drops_ping);
      failures++;
    end
    if (!ping_lost[p])
      check_regions(p);
    else
      $display("ping %0d (%s): lost as planned, %0d runs dropped", p, ping_name[p], token_end_drops);
  endtask

  // Cycles per line of a comb ping, between first retirements of lines
  task automatic report_rate(int p);
    int first;
    int last;
    if (ping_lines[p] < 500)
      return;
    first = 10;
    last = ping_lines[p] - 1;
    while (first < last && line_first_cycle[first] < 0)
      first++;
    while (last > first && line_first_cycle[last] < 0)
      last--;
    if (last == first)
      return;
    $display("ping %0d (%s): %0d lines every %0d cycles, labeler %0.2f cycles per line of which %0.2f busy, peak queue %0d, queue drops %0d",
             p, ping_name[p], ping_lines[p], ping_line_cycles[p],
             real'(line_first_cycle[last] - line_first_cycle[first]) / real'(last - first),
             real'(line_first_cycle[last] - line_first_cycle[first] - line_first_idle[last] + line_first_idle[first]) / real'(last - first),
             max_occupancy, queue_drops_ping);
  endtask

  int item_next;
  int driven_first [4];

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // Queue drops of the entries driven last cycle, always the last ones
      if (err_run_drop) begin
        for (int k = 0; k < err_run_drop_count; k++)
          run_qdrop[last_driven_first + last_driven_count - 1 - k] = 1'b1;
        queue_drops_ping += err_run_drop_count;
        queue_drops_total += err_run_drop_count;
      end
      if (u_queue.occupancy > max_occupancy)
        max_occupancy = u_queue.occupancy;
      if (!queue_valid && !u_labeler.cur_valid)
        idle_cycles++;

      // Eq writes come first: a label is a root after the write of its cycle
      if (eq_wr_en) begin
        if (eq_wr_addr[8] != label_half[0] || eq_wr_data[8] != label_half[0]) begin
          $display("FAIL cycle %0d: eq write to the wrong half", cycle);
          failures++;
        end
        if (eq_wr_data > eq_wr_addr) begin
          $display("FAIL cycle %0d: eq[%0d] = %0d points up", cycle, eq_wr_addr, eq_wr_data);
          failures++;
        end
        if (eq_wr_data != eq_wr_addr && (eq_table[eq_wr_addr] != eq_wr_addr || eq_table[eq_wr_data] != eq_wr_data)) begin
          $display("FAIL cycle %0d: union eq[%0d] = %0d joins a label that is no longer a root", cycle, eq_wr_addr, eq_wr_data);
          failures++;
        end
        eq_table[eq_wr_addr] = eq_wr_data;
      end

      if (label_valid) begin
        int r;
        r = expected_next();
        if (r < 0) begin
          $display("FAIL cycle %0d: unexpected label of line %0d beam %0d", cycle, label_line, label_start);
          failures++;
        end else begin
          run_label[r] = label_id;
          if (line_first_cycle[run_line[r]] < 0) begin
            line_first_cycle[run_line[r]] = cycle;
            line_first_idle[run_line[r]] = idle_cycles;
          end
          if (label_line != run_line[r] || label_start != run_start[r] || label_end != run_end[r] ||
              label_intensity != run_value[r][15:0] || label_beam_sum != 15'((run_start[r] + run_end[r]) * (run_end[r] - run_start[r] + 1) / 2)) begin
            $display("FAIL cycle %0d: label fields of line %0d beam %0d, expected line %0d beam %0d", cycle, label_line, label_start, run_line[r], run_start[r]);
            failures++;
          end
          if (label_new != run_fresh[r] || label_id[8] != label_half[0] || (label_new && label_id[7:0] != check_new_labels - 1)) begin
            $display("FAIL cycle %0d: line %0d beam %0d label %0d new %0d, expected new %0d", cycle, label_line, label_start, label_id, label_new, run_fresh[r]);
            failures++;
          end
          if (eq_table[label_id] != label_id) begin
            $display("FAIL cycle %0d: label %0d of line %0d beam %0d is not a root", cycle, label_id, label_line, label_start);
            failures++;
          end
        end
      end

      if (err_label_full)
        label_full_pulses++;
      if (err_overrun)
        overrun_pulses++;

      if (token_valid) begin
        if (label_valid) begin
          $display("FAIL cycle %0d: token and label together", cycle);
          failures++;
        end
        if (tokens_seen == 0) begin
          if (token_end_active) begin
            $display("FAIL: first token reports an active ping");
            failures++;
          end
        end else begin
          end_check(tokens_seen - 1);
          report_rate(tokens_seen - 1);
          expected_half = 1 - expected_half;
        end
        if (tokens_seen < ping_count) begin
          start_check(tokens_seen);
          if (tokens_seen == 0)
            expected_half = 0;
          label_half = expected_half;
          max_occupancy = 0;
          for (int k = 0; k < 512; k++)
            eq_table[k] = k;
        end
        tokens_seen++;
      end

      // Drive this cycle's item
      run_valid = 4'd0;
      last_driven_count = 0;
      if (item_next < item_total && item_cycle[item_next] == cycle) begin
        if (item_first[item_next] < 0) begin
          run_valid = 4'b0001;
          run_entry[0] = {1'b1, 25'd0, 16'(item_ping[item_next])};
        end else begin
          last_driven_first = item_first[item_next];
          last_driven_count = item_count[item_next];
          for (int k = 0; k < item_count[item_next]; k++) begin
            int r;
            r = item_first[item_next] + k;
            run_valid[k] = 1'b1;
            run_entry[k] = {1'b0, 9'(run_line[r]), 8'(run_start[r]), 8'(run_end[r]), 16'(run_value[r])};
          end
        end
        item_next++;
      end
    end
  end

  // A planned lost ping finds both halves busy when its token starts it
  always @* begin
    half_busy = 2'b00;
    if (queue_valid && queue_entry[41] && queue_entry[15:0] < ping_count && ping_lost[queue_entry[15:0]])
      half_busy = 2'b11;
  end

  // Plan
  initial begin
    seed = 12345;
    ping_count = 0;
    run_total = 0;
    item_total = 0;
    next_cycle = 10;
    run_valid = 4'd0;
    for (int k = 0; k < 4; k++)
      run_entry[k] = 42'd0;

    // The review's line pair: region A, plume leg, region inside the plume,
    // plume leg, region B, and below them one run across all five
    clear_image();
    draw_box(0, 0, 0, 3);
    draw_box(1, 6, 2, 3);
    draw_box(1, 1, 30, 90);
    draw_box(2, 6, 30, 32);
    draw_box(2, 6, 88, 90);
    draw_box(0, 6, 150, 152);
    draw_box(4, 6, 60, 62);
    draw_box(7, 7, 0, 200);
    draw_box(9, 9, 0, 255);
    draw_box(10, 10, 0, 0);
    draw_box(10, 10, 255, 255);
    add_ping("review line pair", 12, 128, 1'b0);

    // U, W and spiral shapes, and a region that meets itself twice in a line
    clear_image();
    draw_box(0, 20, 10, 12);
    draw_box(0, 20, 30, 32);
    draw_box(20, 22, 10, 32);
    draw_box(0, 30, 50, 51);
    draw_box(0, 30, 60, 61);
    draw_box(0, 30, 70, 71);
    draw_box(0, 30, 80, 81);
    draw_box(31, 31, 50, 60);
    draw_box(31, 31, 70, 81);
    draw_box(32, 32, 60, 70);
    draw_spiral(2, 100, 41);
    draw_spiral(45, 150, 60);
    draw_box(0, 40, 220, 220);
    draw_box(0, 40, 224, 224);
    draw_box(0, 40, 228, 228);
    draw_box(41, 41, 219, 229);
    add_ping("U, W, spirals", 120, 128, 1'b0);

    // Random images at several densities
    for (int k = 0; k < 6; k++) begin
      clear_image();
      draw_random(60, 20 + 10 * k);
      add_ping($sformatf("random %0d%%", 20 + 10 * k), 60, 128, 1'b0);
    end

    // Random patches that stay within the labels of a ping
    for (int k = 0; k < 12; k++) begin
      int lines;
      int width;
      int offset;
      clear_image();
      lines = 20 + random_below(60);
      width = 16 + random_below(100);
      offset = random_below(256 - width);
      for (int l = 0; l < lines; l++)
        for (int b = offset; b < offset + width; b++)
          image[l][b] = (random_below(100) < 35 + 5 * (k % 6));
      add_ping($sformatf("random patch %0d", k), lines, 128, 1'b0);
    end

    // Isolated dots beyond the 256 labels
    clear_image();
    for (int l = 0; l < 40; l += 2)
      for (int b = 0; b < 256; b += 16)
        image[l][b] = 1'b1;
    draw_box(1, 1, 0, 255);
    add_ping("label full", 42, 128, 1'b0);

    // A lost ping, then one in the other half
    clear_image();
    draw_random(20, 40);
    add_ping("lost", 20, 128, 1'b1);
    clear_image();
    draw_random(20, 40);
    add_ping("after lost", 20, 128, 1'b0);

    // Empty pings and empty lines that break connectivity
    clear_image();
    add_ping("empty", 0, 128, 1'b0);
    add_ping("empty again", 0, 128, 1'b0);
    clear_image();
    draw_random(80, 50);
    for (int l = 3; l < 80; l += 7)
      for (int b = 0; b < 256; b++)
        image[l][b] = 1'b0;
    add_ping("empty lines", 80, 128, 1'b0);

    // Alternating combs of one-beam runs at the fastest line rate
    clear_image();
    draw_comb(511, 0);
    add_ping("comb even first", 511, 128, 1'b0);
    clear_image();
    draw_comb(511, 1);
    add_ping("comb odd first", 511, 128, 1'b0);

    // Line shapes that make walks long, in random order at the fastest rate
    clear_image();
    for (int l = 0; l < 511; l++) begin
      int shape;
      shape = random_below(8);
      for (int b = 0; b < 256; b++) begin
        case (shape)
          0: image[l][b] = (b % 2 == 0);
          1: image[l][b] = (b % 2 == 1);
          2: image[l][b] = (b == 255);
          3: image[l][b] = (b == 0);
          4: image[l][b] = (b < 128) ? (b % 2 == 0) : (b >= 250);
          5: image[l][b] = (b < 128) ? (b < 2) : (b % 2 == 1);
          6: image[l][b] = (b % 4 == 1);
          default: image[l][b] = (b % 3 != 2);
        endcase
      end
    end
    add_ping("long walks", 511, 128, 1'b0);

    // The same comb offered faster than the labeler can go, so that the
    // queue stays full and its drops must agree with the token
    clear_image();
    draw_comb(511, 0);
    add_ping("comb faster than legal", 511, 120, 1'b0);

    // Lines whose gaps are all one beam wide, so that every run joins the
    // line before and every run is written, in random order at the fastest rate
    clear_image();
    for (int l = 0; l < 511; l++) begin
      int shape;
      shape = random_below(6);
      for (int b = 0; b < 256; b++) begin
        case (shape)
          0: image[l][b] = (b % 2 == 0);
          1: image[l][b] = (b % 2 == 1);
          2: image[l][b] = (b % 3 != 2);
          3: image[l][b] = (b % 3 != 0);
          4: image[l][b] = (b < 128) ? (b % 2 == 1) : (b % 5 != 4);
          default: image[l][b] = (b % 4 != 3);
        endcase
      end
    end
    add_ping("dense mixed lines", 511, 128, 1'b0);

    // Full-size random ping at the fastest line rate
    clear_image();
    draw_random(511, 50);
    add_ping("random full ping", 511, 128, 1'b0);

    // Too fast on purpose: the queue drops and the counts must agree
    clear_image();
    draw_comb(100, 0);
    add_ping("overload", 100, 40, 1'b0);
    clear_image();
    draw_random(30, 30);
    add_ping("after overload", 30, 128, 1'b0);

    // A union at the last run of a line moves the root of the line's first
    // run, which the next walk takes in that same cycle
    clear_image();
    for (int l = 0; l < 480; l += 4) begin
      draw_box(l, l + 1, 12, 12);
      draw_box(l + 1, l + 1, 0, 10);
      draw_box(l + 2, l + 2, 0, 1);
      draw_box(l + 2, l + 2, 10, 11);
      draw_box(l + 3, l + 3, 0, 1);
    end
    add_ping("union at the walk switch", 480, 2, 1'b0);

    // Random images too fast for the labeler, so that every walk starts in
    // the cycle of the last retirement of the walk before
    for (int k = 0; k < 4; k++) begin
      clear_image();
      for (int l = 0; l < 120; l++)
        for (int b = 0; b < 96; b++)
          image[l][b] = (random_below(100) < 40 + 5 * k);
      add_ping($sformatf("random overload %0d", k), 120, 24, 1'b0);
    end

    // Final token closes the last ping
    item_cycle[item_total] = next_cycle;
    item_ping[item_total] = ping_count;
    item_first[item_total] = -1;
    item_count[item_total] = 0;
    item_total++;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    while (tokens_seen <= ping_count && cycle < next_cycle + 2000)
      @(posedge clk);

    if (tokens_seen != ping_count + 1) begin
      $display("FAIL: %0d of %0d tokens passed", tokens_seen, ping_count + 1);
      failures++;
    end
    if (queue_drops_total == 0) begin
      $display("FAIL: the overload ping dropped nothing");
      failures++;
    end
    if (overrun_pulses != 1) begin
      $display("FAIL: %0d overrun pulses, expected 1", overrun_pulses);
      failures++;
    end
    $display("label-full pulses %0d, queue drops %0d in %0d cycles", label_full_pulses, queue_drops_total, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d)", failures);
    $finish;
  end

endmodule
