// Unit testbench of the run queue and labeler against an 8-connected flood fill
module wcd_labeler_tb;

  localparam MAX_PINGS = 2048;
  localparam MAX_RUNS  = 600000;
  localparam MAX_ITEMS = 500000;

  // Clock and reset
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #5 clk = ~clk;

  // Stimulus
  reg  [3:0]  run_valid;
  reg  [41:0] run_entry [0:3];

  // Queue to labeler
  wire        queue_valid;
  wire [40:0] queue_entry;
  wire        queue_pop;
  wire        token_due;
  wire        token_one;
  wire        token_two;
  wire        token_odd;
  wire        token_pop;
  wire [1:0]  token_lost;
  wire [41:0] token_counts;
  wire        leave_waiting;
  wire        leave_several;
  wire        leave_lost;
  wire        leave_follows;
  wire        leave_first;
  wire [15:0] leave_ping;
  wire [14:0] leave_drops;
  wire [41:0] leave_counts;
  wire        leave_pop;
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
    .queue_pop          (queue_pop),
    .token_due          (token_due),
    .token_one          (token_one),
    .token_two          (token_two),
    .token_odd          (token_odd),
    .token_pop          (token_pop),
    .token_lost         (token_lost),
    .token_counts       (token_counts),
    .leave_waiting      (leave_waiting),
    .leave_several      (leave_several),
    .leave_lost         (leave_lost),
    .leave_follows      (leave_follows),
    .leave_first        (leave_first),
    .leave_ping         (leave_ping),
    .leave_drops        (leave_drops),
    .leave_counts       (leave_counts),
    .leave_pop          (leave_pop),
    .err_run_drop       (err_run_drop),
    .err_run_drop_count (err_run_drop_count)
  );

  wcd_labeler u_labeler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .queue_valid          (queue_valid),
    .queue_entry          (queue_entry),
    .queue_pop            (queue_pop),
    .token_due            (token_due),
    .token_one            (token_one),
    .token_two            (token_two),
    .token_odd            (token_odd),
    .token_pop            (token_pop),
    .token_lost           (token_lost),
    .token_counts         (token_counts),
    .leave_waiting        (leave_waiting),
    .leave_several        (leave_several),
    .leave_lost           (leave_lost),
    .leave_follows        (leave_follows),
    .leave_first          (leave_first),
    .leave_ping           (leave_ping),
    .leave_drops          (leave_drops),
    .leave_counts         (leave_counts),
    .leave_pop            (leave_pop),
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

  // Ping number of a token that a take at the coming edge takes, oldest
  // first, read from the queue's places because the ping numbers reach the
  // labeler only as the tokens leave. A token that joins a due place in
  // this cycle comes last.
  function automatic int due_ping(int index);
    int rest;
    rest = index;
    for (int age = 0; age < 4; age++) begin
      int slot;
      slot = (u_queue.token_taken + age) % 4;
      if (!u_queue.slot_due[slot])
        break;
      if (rest < u_queue.token_held_count[slot])
        return 16'(u_queue.token_held_ping[slot] + rest);
      rest -= u_queue.token_held_count[slot];
    end
    return run_entry[0][15:0];
  endfunction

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
  bit  ping_planned_lost [MAX_PINGS];
  bit  ping_lost      [MAX_PINGS];
  int  ping_line_cycles [MAX_PINGS];
  string ping_name    [MAX_PINGS];

  // Headed pings follow each other at the line rate and are reported by
  // group, with the lines of the group counted from its first ping
  int  ping_group     [MAX_PINGS];
  int  ping_line_base [MAX_PINGS];
  int  ping_first_label [MAX_PINGS];
  int  ping_close     [MAX_PINGS];
  int  group_count;
  string group_name   [MAX_PINGS];
  int  group_first    [MAX_PINGS];
  int  group_last     [MAX_PINGS];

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

  task automatic clear_lines(int lines);
    for (int l = 0; l < lines; l++)
      for (int b = 0; b < 256; b++)
        image[l][b] = 1'b0;
  endtask

  task automatic clear_image();
    clear_lines(511);
  endtask

  // Image to runs and input items
  // A ping's header goes two cycles ahead of its first line, and a gap
  // follows its last line. A headed ping instead keeps the line rate: its
  // header goes header_lead cycles ahead of the next line, and at least four
  // cycles after the header before.
  int next_cycle;
  int ping_gap = 40;
  int header_lead = 0;
  int header_last = -100;
  int close_cycles = 28;

  task automatic add_ping(string name, int lines, int line_cycles, bit lost);
    int p;
    p = ping_count;
    ping_count++;
    ping_name[p] = name;
    ping_lines[p] = lines;
    ping_planned_lost[p] = lost;
    ping_lost[p] = lost;
    ping_line_cycles[p] = line_cycles;
    ping_first_run[p] = run_total;
    ping_group[p] = -1;
    ping_first_label[p] = -1;
    ping_close[p] = close_cycles;

    // Header token
    if (header_lead > 0)
      header_last = (next_cycle - header_lead > header_last + 4) ? next_cycle - header_lead : header_last + 4;
    else
      header_last = next_cycle;
    item_cycle[item_total] = header_last;
    item_ping[item_total] = p;
    item_first[item_total] = -1;
    item_count[item_total] = 0;
    item_total++;
    if (header_lead == 0)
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
    if (header_lead == 0)
      next_cycle += ping_gap;
  endtask

  task automatic start_group(string name);
    group_name[group_count] = name;
    group_first[group_count] = ping_count;
    header_lead = 60;
  endtask

  task automatic add_headed_ping(string name, int lines, bit lost);
    int p;
    p = ping_count;
    while (lines > 0 && header_last + 4 >= next_cycle)
      next_cycle += 128;
    add_ping(name, lines, 128, lost);
    ping_group[p] = group_count;
    ping_line_base[p] = (p == group_first[group_count]) ? 0 : ping_line_base[p - 1] + ping_lines[p - 1];
  endtask

  task automatic end_group();
    group_last[group_count] = ping_count - 1;
    group_count++;
    header_lead = 0;
    next_cycle += ping_gap;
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
    int lines;
    lines = ping_lines[p];
    for (int l = 0; l < lines; l++)
      for (int b = 0; b < 256; b++)
        region_of[l][b] = -2;
    for (int r = ping_first_run[p]; r < ping_first_run[p] + ping_runs[p]; r++)
      if (run_kept[r])
        for (int b = run_start[r]; b <= run_end[r]; b++)
          region_of[run_line[r]][b] = -1;
    regions = 0;
    for (int l = 0; l < lines; l++) begin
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
                if (cl + dl >= 0 && cl + dl < lines && cb + db >= 0 && cb + db < 256)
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
      $display("ping %0d (%s): %0d runs, %0d labels, %0d regions match the flood fill, peak queue %0d",
               p, ping_name[p], ping_runs[p], check_new_labels, regions, max_occupancy);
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
  int max_tokens;
  int last_driven_first;
  int last_driven_count;
  int labels_with_token;

  // Figures of each ping as its labeling ends, checked when its token leaves
  int  ping_labels_expected [MAX_PINGS];
  int  ping_runs_expected [MAX_PINGS];
  bit  ping_full_expected [MAX_PINGS];
  int  ping_peak [MAX_PINGS];
  int  ping_peak_tokens [MAX_PINGS];

  function automatic int ping_queue_drops(int p);
    int drops;
    drops = 0;
    for (int k = ping_first_run[p]; k < ping_first_run[p] + ping_runs[p]; k++)
      if (run_qdrop[k])
        drops++;
    return drops;
  endfunction

  task automatic start_check(int p);
    check_ping = p;
    check_run = ping_first_run[p];
    check_new_labels = 0;
    prev_first = 0;
    prev_last = -1;
    cur_first = 0;
    cur_line = -10;
    label_drops_expected = 0;
    for (int l = 0; l < 511; l++)
      line_first_cycle[l] = -1;
  endtask

  // The live ping, whose runs the labeler walks
  task automatic open_ping(int p);
    max_occupancy = 0;
    max_tokens = 0;
    if (p >= ping_count) begin
      check_ping = -1;
      return;
    end
    start_check(p);
    label_half = p % 2;
    for (int k = 0; k < 512; k++)
      eq_table[k] = k;
  endtask

  // End of a ping's labeling. A ping whose token was taken together with
  // the next one was never live, and must have lost every run in the queue.
  task automatic finish_ping(int p, bit live);
    int r;
    int kept;
    ping_peak[p] = max_occupancy;
    ping_peak_tokens[p] = max_tokens;
    if (ping_lost[p])
      return;
    if (!live)
      start_check(p);
    r = expected_next();
    if (r >= 0) begin
      $display("FAIL ping %0d (%s): run at line %0d beam %0d was never labeled", p, ping_name[p], run_line[r], run_start[r]);
      failures++;
    end
    kept = 0;
    for (int k = ping_first_run[p]; k < ping_first_run[p] + ping_runs[p]; k++)
      if (run_kept[k])
        kept++;
    ping_labels_expected[p] = check_new_labels;
    ping_runs_expected[p] = kept;
    ping_full_expected[p] = (label_drops_expected > 0);
    if (kept > 0)
      check_regions(p);
    report_rate(p);
  endtask

  // Group figures
  int group_peak;
  int group_tokens;
  int group_drops;
  int group_lost;

  // Token of ping p leaving the labeler
  task automatic end_token(int p);
    int expected_drops;
    queue_drops_ping = ping_queue_drops(p);
    expected_drops = ping_lost[p] ? ping_runs[p] : ping_runs[p] - ping_runs_expected[p];
    if (!token_end_active || token_end_ping != p[15:0] || token_end_lost != ping_lost[p] || token_end_half != p[0]) begin
      $display("FAIL cycle %0d: token active %0d ping %0d lost %0d half %0d, expected ping %0d lost %0d half %0d",
               cycle, token_end_active, token_end_ping, token_end_lost, token_end_half, p, ping_lost[p], p % 2);
      failures++;
    end
    if (!ping_lost[p] && (token_end_labels != ping_labels_expected[p] || token_end_runs != ping_runs_expected[p][15:0] ||
                          token_end_label_full != ping_full_expected[p])) begin
      $display("FAIL ping %0d: token labels %0d runs %0d full %0d, expected %0d %0d %0d", p, token_end_labels, token_end_runs,
               token_end_label_full, ping_labels_expected[p], ping_runs_expected[p], ping_full_expected[p]);
      failures++;
    end
    if (token_end_drops != expected_drops[15:0] || token_end_queue_drop != (queue_drops_ping > 0)) begin
      $display("FAIL ping %0d: token drops %0d queue flag %0d, expected %0d %0d", p, token_end_drops, token_end_queue_drop,
               expected_drops, queue_drops_ping > 0);
      failures++;
    end
    if (ping_line_cycles[p] >= 128 && queue_drops_ping != 0) begin
      $display("FAIL ping %0d (%s): %0d runs dropped by the queue at a legal line rate", p, ping_name[p], queue_drops_ping);
      failures++;
    end
    if (ping_lost[p] && ping_runs[p] > 0)
      $display("ping %0d (%s): lost%s, %0d runs dropped", p, ping_name[p], ping_planned_lost[p] ? " as planned" : " at a busy half",
               token_end_drops);
    if (ping_group[p] >= 0)
      end_group_ping(p);
  endtask

  // Headed groups: cycles per line between the first labels of the first
  // and last pings that hold lines, and the largest queue and token fills
  task automatic end_group_ping(int p);
    int g;
    int first;
    int last;
    g = ping_group[p];
    if (p == group_first[g]) begin
      group_peak = 0;
      group_tokens = 0;
      group_drops = 0;
      group_lost = 0;
    end
    group_peak = (ping_peak[p] > group_peak) ? ping_peak[p] : group_peak;
    group_tokens = (ping_peak_tokens[p] > group_tokens) ? ping_peak_tokens[p] : group_tokens;
    group_drops += queue_drops_ping;
    group_lost += ping_lost[p];
    if (p != group_last[g])
      return;
    first = group_first[g] + 1;
    last = group_last[g];
    while (first < last && ping_first_label[first] < 0)
      first++;
    while (last > first && ping_first_label[last] < 0)
      last--;
    if (last > first && ping_line_base[last] > ping_line_base[first])
      $display("group %s: %0d pings of %0d lines every 128 cycles, labeler %0.2f cycles per line, peak queue %0d, peak tokens %0d, queue drops %0d, lost pings %0d",
               group_name[g], group_last[g] - group_first[g] + 1, ping_line_base[group_last[g]] + ping_lines[group_last[g]],
               real'(ping_first_label[last] - ping_first_label[first]) / real'(ping_line_base[last] - ping_line_base[first]),
               group_peak, group_tokens, group_drops, group_lost);
    else
      $display("group %s: %0d pings, no two labeled, peak queue %0d, peak tokens %0d, queue drops %0d, lost pings %0d",
               group_name[g], group_last[g] - group_first[g] + 1, group_peak, group_tokens, group_drops, group_lost);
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
             max_occupancy, ping_queue_drops(p));
  endtask

  // Region unit stand-in
  // A ping's half is busy from the cycle its token leaves until the close is
  // done, taken as the 28 cycles of the close of a ping without labels
  // unless the plan sets a close time for the ping.
  int  busy_until [2];
  reg  [1:0] region_busy;

  // Reference of the takes
  // Every due token is taken at once, in the cycle in which the live ping's
  // last run retires, and the next ping's first run loads in that cycle.
  // Each taken token opens a ping, whose half alternates from the ping
  // before. The ping is lost if the last ping closed in its half is still
  // closing: from its take until its token has left, and for the close time
  // after that. Each taken token leaves with the figures of the ping before
  // it, so the first token of a take ends the live ping and each other token
  // a ping opened in the same take. One token leaves a cycle from the second
  // cycle after the take, and a token that opened a lost ping pulses
  // OVERRUN as it leaves.
  int  takes;
  int  takes_of [0:64];
  int  lost_expected;
  int  lost_takes_of [0:64];
  int  half_closed_until [2];
  int  leaving_ping [$];
  int  leaving_cycle [$];
  int  leaving_opens [$];
  int  leaving_take [$];
  int  take_count;
  int  take_lost [int];
  int  take_pulses [int];
  int  take_left [int];
  int  take_tokens [int];
  int  switch_cycle = -10;
  int  switch_ending;
  int  switch_first;
  int  switch_count;
  int  last_take_cycle = -10;
  int  takes_in_turn;
  int  lost_take_drops;
  int  max_tokens_all;
  int  max_places_all;
  int  max_group_all;
  int  headers_driven;
  int  takes_with_run;
  int  takes_held;
  int  idle_takes_held;
  int  gap_headers [3] = '{5, 8, 24};

  function automatic int leave_after(int from);
    int at;
    at = from + 2;
    if (leaving_cycle.size() > 0 && leaving_cycle[leaving_cycle.size() - 1] + 1 > at)
      at = leaving_cycle[leaving_cycle.size() - 1] + 1;
    return at;
  endfunction

  // Tokens of a take at the coming edge, read from the queue's due places
  // with a token that joins one in this cycle
  function automatic int due_tokens();
    int total;
    total = u_queue.join_due;
    for (int slot = 0; slot < 4; slot++)
      if (u_queue.slot_due[slot])
        total += u_queue.token_held_count[slot];
    return total;
  endfunction

  task automatic take_reference(int due);
    int ending;
    int at;
    int lost_now;
    bit forced;
    ending = takes - 1;

    // Pings opened, oldest first
    forced = 1'b0;
    for (int i = 0; i < due; i++) begin
      if (due_ping(i) != takes + i) begin
        $display("FAIL cycle %0d: take opens ping %0d as its token %0d, expected %0d", cycle, due_ping(i), i, takes + i);
        failures++;
      end
      if (takes + i < ping_count && ping_planned_lost[takes + i])
        forced = 1'b1;
    end

    // The ending ping's entry, then one for each ping opened but the last
    at = leave_after(cycle);
    leaving_ping.push_back(ending);
    leaving_cycle.push_back(at);
    leaving_opens.push_back(takes);
    leaving_take.push_back(take_count);
    if (ending >= 0 && !ping_lost[ending])
      half_closed_until[ending % 2] = at + ping_close[ending];
    // Only the first two tokens of a take can open a live ping, so every
    // later one must find its half closing
    lost_now = 0;
    for (int i = 0; i < due; i++) begin
      int q;
      bit lost;
      bit given;
      q = takes + i;
      lost = forced || cycle <= half_closed_until[q % 2];
      ping_lost[q] = lost;
      given = (i < 2) ? token_lost[i] : 1'b1;
      if (given != lost) begin
        $display("FAIL cycle %0d: take gives token %0d of ping %0d lost %0d, expected %0d", cycle, i, q, given, lost);
        failures++;
      end
      lost_now += lost;
      if (i < due - 1) begin
        at = leave_after(cycle);
        leaving_ping.push_back(q);
        leaving_cycle.push_back(at);
        leaving_opens.push_back(q + 1);
        leaving_take.push_back(take_count);
        if (!lost)
          half_closed_until[q % 2] = at + ping_close[q];
      end
    end
    take_lost[take_count] = lost_now;
    take_pulses[take_count] = 0;
    take_left[take_count] = due;
    take_tokens[take_count] = due;
    take_count++;
    lost_expected += lost_now;
    lost_takes_of[(lost_now > 64) ? 64 : lost_now]++;
    takes_of[(due > 64) ? 64 : due]++;

    switch_cycle = cycle + 1;
    switch_ending = ending;
    switch_first = takes;
    switch_count = due;
    takes += due;
  endtask

  int item_next;

  always @(negedge clk) begin
    if (rst_n) begin
      int due;
      int header_now;
      cycle++;

      // Queue drops of the entries driven last cycle, always the last ones
      if (err_run_drop) begin
        for (int k = 0; k < err_run_drop_count; k++)
          run_qdrop[last_driven_first + last_driven_count - 1 - k] = 1'b1;
        queue_drops_total += err_run_drop_count;
      end
      if (u_queue.occupancy > max_occupancy)
        max_occupancy = u_queue.occupancy;
      if (headers_driven - takes > max_tokens)
        max_tokens = headers_driven - takes;
      if (headers_driven - takes > max_tokens_all)
        max_tokens_all = headers_driven - takes;
      if (u_queue.token_used > max_places_all)
        max_places_all = u_queue.token_used;
      for (int slot = 0; slot < 4; slot++)
        if (((slot - u_queue.token_leave) % 4) < u_queue.token_used && u_queue.token_held_count[slot] > max_group_all)
          max_group_all = u_queue.token_held_count[slot];
      if (!queue_valid && !u_labeler.cur_valid)
        idle_cycles++;

      // Each lost ping gives one overrun pulse, as the token that opened it
      // leaves, and a take's pulses add up to the pings it lost
      if (err_label_full)
        label_full_pulses++;
      if (err_overrun)
        overrun_pulses++;
      if (err_overrun != (token_valid && leaving_opens.size() > 0 && ping_lost[leaving_opens[0]])) begin
        $display("FAIL cycle %0d: overrun pulse %0d with token valid %0d", cycle, err_overrun, token_valid);
        failures++;
      end
      if (token_valid && leaving_take.size() > 0) begin
        int t;
        t = leaving_take[0];
        take_pulses[t] += err_overrun;
        take_left[t]--;
        if (take_left[t] == 0 && take_pulses[t] != take_lost[t]) begin
          $display("FAIL cycle %0d: take of %0d tokens gave %0d overrun pulses, expected %0d lost pings", cycle, take_tokens[t],
                   take_pulses[t], take_lost[t]);
          failures++;
        end
      end

      // Tokens leave in the order and cycles of the reference
      if (token_valid != (leaving_cycle.size() > 0 && leaving_cycle[0] == cycle)) begin
        $display("FAIL cycle %0d: token valid %0d, expected %0d", cycle, token_valid, !token_valid);
        failures++;
      end
      if (token_valid) begin
        if (label_valid)
          labels_with_token++;
        if (leaving_ping.size() == 0) begin
          $display("FAIL cycle %0d: token of ping %0d leaves with none taken", cycle, token_end_ping);
          failures++;
        end else begin
          int p;
          p = leaving_ping.pop_front();
          void'(leaving_cycle.pop_front());
          void'(leaving_opens.pop_front());
          void'(leaving_take.pop_front());
          if (p < 0) begin
            if (token_end_active) begin
              $display("FAIL: first token reports an active ping");
              failures++;
            end
          end else begin
            end_token(p);
            if (!ping_lost[p])
              busy_until[p % 2] = cycle + ping_close[p];
          end
        end
        tokens_seen++;
      end
      region_busy = {cycle <= busy_until[1], cycle <= busy_until[0]};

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
        if (check_ping < 0 || ping_lost[check_ping]) begin
          $display("FAIL cycle %0d: label of line %0d beam %0d outside a live ping", cycle, label_line, label_start);
          failures++;
          r = -1;
        end else begin
          r = expected_next();
          if (r < 0) begin
            $display("FAIL cycle %0d: unexpected label of line %0d beam %0d", cycle, label_line, label_start);
            failures++;
          end
        end
        if (r >= 0) begin
          run_label[r] = label_id;
          if (ping_first_label[check_ping] < 0)
            ping_first_label[check_ping] = cycle;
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

      // The run that retired in the take cycle is the ending ping's last
      // label, seen now, and the next ping's labels follow.
      if (switch_cycle == cycle) begin
        if (switch_ending >= 0)
          finish_ping(switch_ending, 1'b1);
        for (int i = 0; i < switch_count - 1; i++)
          finish_ping(switch_first + i, 1'b0);
        open_ping(switch_first + switch_count - 1);
      end

      // Drive this cycle's item
      run_valid = 4'd0;
      last_driven_count = 0;
      header_now = -1;
      if (item_next < item_total && item_cycle[item_next] < cycle) begin
        $display("FAIL cycle %0d: plan item %0d for cycle %0d was never driven", cycle, item_next, item_cycle[item_next]);
        failures++;
        item_next++;
      end
      if (item_next < item_total && item_cycle[item_next] == cycle) begin
        if (item_first[item_next] < 0) begin
          run_valid = 4'b0001;
          run_entry[0] = {1'b1, 25'd0, 16'(item_ping[item_next])};
          header_now = item_ping[item_next];
          headers_driven++;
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

      // A token that joins a due place is taken with it, so the take is
      // read once the item has settled. A planned lost ping finds both
      // halves busy in the cycle of its take, and so does every ping taken
      // with it.
      #1;
      if (header_now >= 0 && u_queue.token_refused) begin
        $display("FAIL cycle %0d: header of ping %0d (%s) is refused by the token queue", cycle, header_now,
                 (header_now < ping_count) ? ping_name[header_now] : "final");
        failures++;
      end
      due = due_tokens();
      half_busy = region_busy;
      for (int i = 0; i < due; i++)
        if (due_ping(i) < ping_count && ping_planned_lost[due_ping(i)])
          half_busy = 2'b11;
      #1;

      // Takes at the coming edge
      // A due token is taken as soon as the live ping has no run left or
      // retires its last one, unless no run waits behind it and two or more
      // taken tokens are still to leave.
      if (due > 0 && (!u_labeler.cur_valid || u_labeler.retire) && !token_pop) begin
        if (queue_valid || !leave_several) begin
          $display("FAIL cycle %0d: %0d due tokens not taken at the last retirement", cycle, due);
          failures++;
        end else begin
          takes_held++;
          if (!u_labeler.cur_valid)
            idle_takes_held++;
        end
      end
      if (token_pop) begin
        if (due == 0) begin
          $display("FAIL cycle %0d: token taken that is not due", cycle);
          failures++;
        end else begin
          take_reference(due);
          if (queue_valid && !queue_pop) begin
            $display("FAIL cycle %0d: the run behind the tokens is not taken with them", cycle);
            failures++;
          end
          if (queue_valid && queue_pop)
            takes_with_run++;
          if (last_take_cycle == cycle - 1)
            takes_in_turn++;
          last_take_cycle = cycle;
          if (takes <= ping_count && ping_lost[takes - 1] && queue_pop)
            lost_take_drops++;
        end
      end
    end
  end

  // Plan
  initial begin
    seed = 12345;
    check_ping = -1;
    for (int h = 0; h < 2; h++) begin
      busy_until[h] = -10;
      half_closed_until[h] = -10;
    end
    ping_count = 0;
    run_total = 0;
    item_total = 0;
    next_cycle = 10;
    run_valid = 4'd0;
    half_busy = 2'b00;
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

    // A comb and a full row in turn at the fastest rate. The full row's one
    // run enters with the line's last beat and then reads the 128 runs of the
    // comb before it, while all 128 runs of the next comb queue behind it.
    clear_image();
    for (int l = 0; l < 511; l++)
      for (int b = 0; b < 256; b++)
        image[l][b] = (l % 2 == 1) || (b % 2 == 0);
    add_ping("comb and full row in turn", 511, 128, 1'b0);

    // The largest fill known at the fastest rate: a comb, then a line whose
    // last beat ends four runs (beams 0 to 249, 251, 253 and 255), so that
    // the four wait behind the comb's 128, then alternating combs
    clear_image();
    draw_comb(22, 1);
    draw_comb(1, 0);
    for (int b = 0; b < 256; b++)
      image[1][b] = (b <= 249) || (b % 2 == 1);
    add_ping("comb and four-run line", 22, 128, 1'b0);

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

    // Three lines of five-beam tiles in turn, in which one run of every tile
    // retires without reading, so that the run after it reads early
    clear_image();
    for (int l = 0; l < 511; l++)
      for (int b = 0; b < 256; b++)
        case (l % 3)
          0: image[l][b] = (b % 5 == 1) || (b % 5 == 4);
          1: image[l][b] = (b % 5 == 0) || (b % 5 == 2);
          default: image[l][b] = (b % 5 == 0) || (b % 5 == 1) || (b % 5 == 3);
        endcase
    add_ping("three-line tiles", 511, 128, 1'b0);

    // A wide run over three runs of the next line: the third run touches it
    // and the next previous run, so it must not read early. The blocks start
    // fresh every three lines, which keeps the two previous runs apart.
    clear_image();
    for (int l = 0; l < 12; l += 3)
      for (int b = 0; b < 250; b += 10) begin
        draw_box(l, l, b, b + 4);
        draw_box(l, l, b + 7, b + 7);
        draw_box(l + 1, l + 1, b, b);
        draw_box(l + 1, l + 1, b + 2, b + 2);
        draw_box(l + 1, l + 1, b + 4, b + 7);
      end
    add_ping("early read held back", 12, 128, 1'b0);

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

    // Alternating combs with a header every ten lines, the first line after
    // each header 133 cycles after the line before (the token two cycles
    // before that line, three after the last line's 128 cycles). These lines
    // never let the queue drain, so the backlog of the overload pings above
    // is let out first.
    next_cycle += 2000;
    ping_gap = 3;
    for (int k = 0; k < 12; k++) begin
      clear_image();
      draw_comb(10, 0);
      add_ping($sformatf("combs, header every ten lines %0d", k), 10, 128, 1'b0);
    end
    ping_gap = 40;

    // Headed pings at one line every 128 cycles, each header between two
    // lines with no cycle added for it

    // A comb and a full row in turn, a header before every comb, so that
    // each new ping opens behind the longest walk. One ping finds its half
    // busy and is lost in the cycle of its take, with its comb queued.
    start_group("comb and full row, header before each comb");
    for (int k = 0; k < 24; k++) begin
      clear_image();
      draw_comb(1, 0);
      draw_box(1, 1, 0, 255);
      add_headed_ping($sformatf("headed comb and full row %0d", k), 2, k == 12);
    end
    end_group();

    start_group("comb and full row, header every ten lines");
    for (int k = 0; k < 8; k++) begin
      clear_image();
      for (int l = 0; l < 10; l += 2) begin
        draw_box(l, l, 0, 255);
        for (int b = 0; b < 256; b += 2)
          image[l + 1][b] = 1'b1;
      end
      add_headed_ping($sformatf("headed full row and comb, ten lines %0d", k), 10, 1'b0);
    end
    end_group();

    // Pings of ten lines that open with alternating combs and end with a
    // comb and the four-run line, which refill the queue just before the
    // next header
    start_group("combs, full rows and four-run line, header every ten lines");
    for (int k = 0; k < 6; k++) begin
      clear_image();
      draw_comb(4, 0);
      draw_box(4, 7, 0, 255);
      for (int b = 0; b < 256; b++) begin
        image[8][b] = (b % 2 == 0);
        image[9][b] = (b <= 249) || (b % 2 == 1);
      end
      add_headed_ping($sformatf("headed combs and four-run line %0d", k), 10, 1'b0);
    end
    end_group();

    start_group("comb, header after every line");
    for (int k = 0; k < 48; k++) begin
      clear_image();
      draw_comb(1, k % 2);
      add_headed_ping($sformatf("headed comb %0d", k), 1, 1'b0);
    end
    end_group();

    start_group("alternating combs, header every ten lines");
    for (int k = 0; k < 12; k++) begin
      clear_image();
      draw_comb(10, 0);
      add_headed_ping($sformatf("headed alternating combs %0d", k), 10, 1'b0);
    end
    end_group();

    // Two to six headers between lines, four cycles apart. Behind a full
    // row up to four tokens wait and are taken in consecutive cycles, and
    // after a single short run each is taken as it arrives. The pattern runs
    // with the close of a ping without labels, and again with halves freed
    // as soon as their tokens have left, which leaves only the labeler's own
    // rule for a half whose token is still on its way.
    for (int pass = 0; pass < 2; pass++) begin
      close_cycles = (pass == 0) ? 28 : 0;
      start_group(pass == 0 ? "pings without lines" : "pings without lines, halves freed at once");
      for (int headers = 2; headers <= 6; headers++) begin
        clear_image();
        if (headers <= 4) begin
          draw_comb(1, 0);
          draw_box(1, 1, 0, 255);
          add_headed_ping($sformatf("headed before %0d headers", headers), 2, 1'b0);
        end else begin
          draw_box(0, 0, 100, 103);
          add_headed_ping($sformatf("short run before %0d headers", headers), 1, 1'b0);
        end
        for (int k = 1; k < headers; k++) begin
          clear_image();
          add_headed_ping($sformatf("headed without lines %0d of %0d", k, headers - 1), 0, 1'b0);
        end
      end
      clear_image();
      draw_comb(1, 0);
      draw_box(1, 1, 0, 255);
      add_headed_ping("headed after the pings without lines", 2, 1'b0);
      end_group();
    end
    close_cycles = 28;

    // One to four headers, four cycles apart, between every two lines of
    // alternating combs, and of a comb and full row in turn. Every line is
    // a ping of its own and the pings between carry no runs, so the comb
    // keeps the labeler busy 128 cycles a line and any cycle that a header
    // costs adds to the queue.
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int headers = 1; headers <= 4; headers++) begin
        string name;
        name = $sformatf("%s, %0d header%s", (pattern == 0) ? "alternating combs" : "comb and full row",
                         headers, (headers == 1) ? "" : "s");
        start_group($sformatf("%s between lines", name));
        for (int l = 0; l < 40; l++) begin
          clear_lines(1);
          if (pattern == 0)
            draw_comb(1, l % 2);
          else if (l % 2 == 0)
            draw_comb(1, 0);
          else
            draw_box(0, 0, 0, 255);
          add_headed_ping($sformatf("headed %s, line %0d", name, l), 1, 1'b0);
          for (int k = 1; k < headers; k++)
            add_headed_ping($sformatf("headed %s, after line %0d", name, l), 0, 1'b0);
        end
        end_group();
      end
    end

    // Five, eight and 24 headers four cycles apart behind a full row over a
    // comb, at one line every 128 cycles, the first in the cycle after the
    // row's run and the last before the next line. The headers wait for the
    // row's walk and join one place, which is taken with the next line
    // behind it: the first ping opens in the other half, and every later
    // one finds a half busy and is lost. Each group starts after the closes
    // before it are done.
    foreach (gap_headers[g]) begin
      next_cycle += 2000;
      start_group($sformatf("%0d headers behind the worst lines", gap_headers[g]));
      header_lead = 93;
      clear_image();
      draw_comb(1, 0);
      draw_box(1, 1, 0, 255);
      add_headed_ping($sformatf("worst lines before %0d headers", gap_headers[g]), 2, 1'b0);
      for (int k = 1; k < gap_headers[g]; k++) begin
        clear_image();
        add_headed_ping($sformatf("without lines %0d of %0d", k, gap_headers[g] - 1), 0, 1'b0);
      end
      clear_image();
      draw_comb(3, 0);
      add_headed_ping($sformatf("three combs after %0d headers", gap_headers[g]), 3, 1'b0);
      end_group();
    end

    // Forty headers four cycles apart behind the same lines with no line
    // after them. The first ones join the place that waits for the walk,
    // which is taken with nothing behind it, and the rest wait while its
    // tokens leave, so they join a second place instead of taking one each.
    next_cycle += 2000;
    start_group("40 headers behind the worst lines, no line after them");
    header_lead = 93;
    clear_image();
    draw_comb(1, 0);
    draw_box(1, 1, 0, 255);
    add_headed_ping("worst lines before 40 headers", 2, 1'b0);
    for (int k = 1; k < 40; k++) begin
      clear_image();
      add_headed_ping($sformatf("without lines %0d of 39", k), 0, 1'b0);
    end
    clear_image();
    draw_comb(3, 0);
    add_headed_ping("three combs after 40 headers", 3, 1'b0);
    end_group();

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

    if (ping_count > MAX_PINGS || run_total > MAX_RUNS || item_total > MAX_ITEMS) begin
      $display("FAIL: %0d pings, %0d runs and %0d items planned, over the bench's arrays", ping_count, run_total, item_total);
      failures++;
    end
    if (tokens_seen != ping_count + 1) begin
      $display("FAIL: %0d of %0d tokens passed", tokens_seen, ping_count + 1);
      failures++;
    end
    if (queue_drops_total == 0) begin
      $display("FAIL: the overload ping dropped nothing");
      failures++;
    end
    if (overrun_pulses != lost_expected || lost_expected == 0) begin
      $display("FAIL: %0d overrun pulses, expected %0d", overrun_pulses, lost_expected);
      failures++;
    end
    if (takes != ping_count + 1 || leaving_ping.size() != 0) begin
      $display("FAIL: %0d tokens taken and %0d still to leave, expected %0d and none", takes, leaving_ping.size(), ping_count + 1);
      failures++;
    end
    if (max_tokens_all < 4 || lost_take_drops == 0 || takes_of[2] == 0 || takes_of[3] == 0 || takes_of[4] == 0 ||
        lost_takes_of[2] == 0 || takes_with_run == 0) begin
      $display("FAIL: a token case was never reached");
      failures++;
    end
    if (takes_of[5] == 0 || takes_of[8] == 0 || takes_of[24] == 0 || lost_takes_of[4] == 0 || lost_takes_of[7] == 0 ||
        lost_takes_of[23] == 0 || idle_takes_held == 0 || max_group_all < 24) begin
      $display("FAIL: a group case was never reached");
      failures++;
    end
    if (item_next != item_total) begin
      $display("FAIL: %0d of %0d plan items driven", item_next, item_total);
      failures++;
    end
    $display("label-full pulses %0d, overrun pulses %0d, queue drops %0d, labels leaving with a token %0d in %0d cycles",
             label_full_pulses, overrun_pulses, queue_drops_total, labels_with_token, cycle);
    $display("tokens: %0d waiting and %0d places in use at most, %0d takes in consecutive cycles, %0d takes with the next run, %0d lost pings dropping a run at the take",
             max_tokens_all, max_places_all, takes_in_turn, takes_with_run, lost_take_drops);
    $display("tokens: takes of 1 to 4 tokens %0d %0d %0d %0d, takes losing 1 to 4 pings %0d %0d %0d %0d",
             takes_of[1], takes_of[2], takes_of[3], takes_of[4], lost_takes_of[1], lost_takes_of[2], lost_takes_of[3], lost_takes_of[4]);
    $display("tokens: takes of 5, 8 and 24 tokens %0d %0d %0d, losing 4, 7 and 23 pings %0d %0d %0d, %0d tokens in a place at most, %0d takes held while tokens leave (%0d idle)",
             takes_of[5], takes_of[8], takes_of[24], lost_takes_of[4], lost_takes_of[7], lost_takes_of[23], max_group_all,
             takes_held, idle_takes_held);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d)", failures);
    $finish;
  end

endmodule
