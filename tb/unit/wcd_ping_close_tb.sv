// Unit testbench of the record slices and the end-of-ping close against a small record model
module wcd_ping_close_tb;

  // Clock and reset
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #5 clk = ~clk;

  // Labeler side
  reg        label_valid = 1'b0;
  reg        label_new = 1'b0;
  reg [8:0]  label_id = 9'd0;
  reg [8:0]  label_line = 9'd0;
  reg [7:0]  label_start = 8'd0;
  reg [7:0]  label_end = 8'd0;
  reg [15:0] label_intensity = 16'd0;
  reg [14:0] label_beam_sum = 15'd0;

  reg        token_valid = 1'b0;
  reg        token_end_active = 1'b0;
  reg [15:0] token_end_ping = 16'd0;
  reg        token_end_half = 1'b0;
  reg        token_end_lost = 1'b0;
  reg [8:0]  token_end_labels = 9'd0;
  reg [15:0] token_end_runs = 16'd0;
  reg [15:0] token_end_drops = 16'd0;
  reg        token_end_label_full = 1'b0;
  reg        token_end_queue_drop = 1'b0;

  reg        eq_wr_en = 1'b0;
  reg [8:0]  eq_wr_addr = 9'd0;
  reg [8:0]  eq_wr_data = 9'd0;

  reg        region_ready = 1'b1;


  wire        region_valid;
  wire [63:0] region_data;
  wire        region_last;
  wire [1:0]  half_busy;
  wire        close_busy;
  wire        ping_sent;
  wire        err_region_stall;

  // Memories
  wire        rgn_p0_en [0:3];
  wire        rgn_p0_we [0:3];
  wire [8:0]  rgn_p0_addr [0:3];
  wire [3:0]  rgn_p0_wmask [0:3];
  wire [31:0] rgn_p0_wdata [0:3];
  wire [31:0] rgn_p0_rdata [0:3];
  wire        rgn_p1_en [0:3];
  wire [8:0]  rgn_p1_addr [0:3];
  wire [31:0] rgn_p1_rdata [0:3];

  wire        eq_p0_en, eq_p0_we, eq_p1_en;
  wire [8:0]  eq_p0_addr, eq_p1_addr;
  wire [3:0]  eq_p0_wmask;
  wire [31:0] eq_p0_wdata, eq_p0_rdata, eq_p1_rdata;
  wire        assoc_p0_en, assoc_p0_we, assoc_p1_en;
  wire [8:0]  assoc_p0_addr, assoc_p1_addr;
  wire [3:0]  assoc_p0_wmask;
  wire [31:0] assoc_p0_wdata, assoc_p0_rdata, assoc_p1_rdata;

  // Bus between the slices and the close
  wire         close_token_valid;
  wire         close_token_active;
  wire [15:0]  close_token_ping;
  wire         close_token_half;
  wire         close_token_lost;
  wire [8:0]   close_token_labels;
  wire [15:0]  close_token_runs;
  wire [15:0]  close_token_drops;
  wire         close_token_label_full;
  wire         close_token_queue_drop;
  wire [1:0]   close_token_busy;
  wire [2:0]   close_rgn_busy;
  wire         close_rgn_en;
  wire         close_rgn_we;
  wire [8:0]   close_rgn_addr;
  wire [127:0] close_rgn_wdata;
  wire [127:0] close_rgn_rdata;

  wcd_region u_region (
    .clk (clk), .rst_n (rst_n),
    .label_valid (label_valid), .label_new (label_new), .label_id (label_id),
    .label_line (label_line), .label_start (label_start), .label_end (label_end),
    .label_intensity (label_intensity), .label_beam_sum (label_beam_sum),
    .token_valid (token_valid), .token_end_active (token_end_active),
    .token_end_ping (token_end_ping), .token_end_half (token_end_half),
    .token_end_lost (token_end_lost), .token_end_labels (token_end_labels),
    .token_end_runs (token_end_runs), .token_end_drops (token_end_drops),
    .token_end_label_full (token_end_label_full), .token_end_queue_drop (token_end_queue_drop),
    .rgn0_p0_en (rgn_p0_en[0]), .rgn0_p0_we (rgn_p0_we[0]), .rgn0_p0_addr (rgn_p0_addr[0]),
    .rgn0_p0_wmask (rgn_p0_wmask[0]), .rgn0_p0_wdata (rgn_p0_wdata[0]), .rgn0_p0_rdata (rgn_p0_rdata[0]),
    .rgn0_p1_en (rgn_p1_en[0]), .rgn0_p1_addr (rgn_p1_addr[0]), .rgn0_p1_rdata (rgn_p1_rdata[0]),
    .rgn1_p0_en (rgn_p0_en[1]), .rgn1_p0_we (rgn_p0_we[1]), .rgn1_p0_addr (rgn_p0_addr[1]),
    .rgn1_p0_wmask (rgn_p0_wmask[1]), .rgn1_p0_wdata (rgn_p0_wdata[1]), .rgn1_p0_rdata (rgn_p0_rdata[1]),
    .rgn1_p1_en (rgn_p1_en[1]), .rgn1_p1_addr (rgn_p1_addr[1]), .rgn1_p1_rdata (rgn_p1_rdata[1]),
    .rgn2_p0_en (rgn_p0_en[2]), .rgn2_p0_we (rgn_p0_we[2]), .rgn2_p0_addr (rgn_p0_addr[2]),
    .rgn2_p0_wmask (rgn_p0_wmask[2]), .rgn2_p0_wdata (rgn_p0_wdata[2]), .rgn2_p0_rdata (rgn_p0_rdata[2]),
    .rgn2_p1_en (rgn_p1_en[2]), .rgn2_p1_addr (rgn_p1_addr[2]), .rgn2_p1_rdata (rgn_p1_rdata[2]),
    .rgn3_p0_en (rgn_p0_en[3]), .rgn3_p0_we (rgn_p0_we[3]), .rgn3_p0_addr (rgn_p0_addr[3]),
    .rgn3_p0_wmask (rgn_p0_wmask[3]), .rgn3_p0_wdata (rgn_p0_wdata[3]), .rgn3_p0_rdata (rgn_p0_rdata[3]),
    .rgn3_p1_en (rgn_p1_en[3]), .rgn3_p1_addr (rgn_p1_addr[3]), .rgn3_p1_rdata (rgn_p1_rdata[3]),
    .close_token_valid (close_token_valid), .close_token_active (close_token_active),
    .close_token_ping (close_token_ping), .close_token_half (close_token_half),
    .close_token_lost (close_token_lost), .close_token_labels (close_token_labels),
    .close_token_runs (close_token_runs), .close_token_drops (close_token_drops),
    .close_token_label_full (close_token_label_full), .close_token_queue_drop (close_token_queue_drop),
    .close_token_busy (close_token_busy), .close_rgn_busy (close_rgn_busy),
    .close_rgn_en (close_rgn_en), .close_rgn_we (close_rgn_we), .close_rgn_addr (close_rgn_addr),
    .close_rgn_wdata (close_rgn_wdata), .close_rgn_rdata (close_rgn_rdata)
  );

  wcd_ping_close u_close (
    .clk (clk), .rst_n (rst_n),
    .close_token_valid (close_token_valid), .close_token_active (close_token_active),
    .close_token_ping (close_token_ping), .close_token_half (close_token_half),
    .close_token_lost (close_token_lost), .close_token_labels (close_token_labels),
    .close_token_runs (close_token_runs), .close_token_drops (close_token_drops),
    .close_token_label_full (close_token_label_full), .close_token_queue_drop (close_token_queue_drop),
    .close_token_busy (close_token_busy), .close_rgn_busy (close_rgn_busy),
    .close_rgn_en (close_rgn_en), .close_rgn_we (close_rgn_we), .close_rgn_addr (close_rgn_addr),
    .close_rgn_wdata (close_rgn_wdata), .close_rgn_rdata (close_rgn_rdata),
    .eq_wr_en (eq_wr_en), .eq_wr_addr (eq_wr_addr), .eq_wr_data (eq_wr_data),
    .half_busy (half_busy),
    .eq_p0_en (eq_p0_en), .eq_p0_we (eq_p0_we), .eq_p0_addr (eq_p0_addr), .eq_p0_wmask (eq_p0_wmask),
    .eq_p0_wdata (eq_p0_wdata), .eq_p0_rdata (eq_p0_rdata),
    .eq_p1_en (eq_p1_en), .eq_p1_addr (eq_p1_addr), .eq_p1_rdata (eq_p1_rdata),
    .assoc_p0_en (assoc_p0_en), .assoc_p0_we (assoc_p0_we), .assoc_p0_addr (assoc_p0_addr),
    .assoc_p0_wmask (assoc_p0_wmask), .assoc_p0_wdata (assoc_p0_wdata), .assoc_p0_rdata (assoc_p0_rdata),
    .assoc_p1_en (assoc_p1_en), .assoc_p1_addr (assoc_p1_addr), .assoc_p1_rdata (assoc_p1_rdata),
    .region_valid (region_valid), .region_ready (region_ready), .region_data (region_data),
    .region_last (region_last), .close_busy (close_busy), .ping_sent (ping_sent),
    .err_region_stall (err_region_stall)
  );

  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : g_rgn
      wcd_sram_512x32 u_rgn (
        .clk (clk),
        .p0_en (rgn_p0_en[word]), .p0_we (rgn_p0_we[word]), .p0_addr (rgn_p0_addr[word]),
        .p0_wmask (rgn_p0_wmask[word]), .p0_wdata (rgn_p0_wdata[word]), .p0_rdata (rgn_p0_rdata[word]),
        .p1_en (rgn_p1_en[word]), .p1_addr (rgn_p1_addr[word]), .p1_rdata (rgn_p1_rdata[word])
      );
    end
  endgenerate

  wcd_sram_512x32 u_lbl_eq (
    .clk (clk),
    .p0_en (eq_p0_en), .p0_we (eq_p0_we), .p0_addr (eq_p0_addr), .p0_wmask (eq_p0_wmask),
    .p0_wdata (eq_p0_wdata), .p0_rdata (eq_p0_rdata),
    .p1_en (eq_p1_en), .p1_addr (eq_p1_addr), .p1_rdata (eq_p1_rdata)
  );

  wcd_sram_512x32 u_assoc (
    .clk (clk),
    .p0_en (assoc_p0_en), .p0_we (assoc_p0_we), .p0_addr (assoc_p0_addr), .p0_wmask (assoc_p0_wmask),
    .p0_wdata (assoc_p0_wdata), .p0_rdata (assoc_p0_rdata),
    .p1_en (assoc_p1_en), .p1_addr (assoc_p1_addr), .p1_rdata (assoc_p1_rdata)
  );

  // Record model

  localparam MAX_EVENTS = 4096;
  localparam MAX_BEATS  = 65536;

  // One ping's traffic, cycle by cycle
  int        event_count;
  bit        ev_run      [MAX_EVENTS];
  bit        ev_new      [MAX_EVENTS];
  int        ev_label    [MAX_EVENTS];
  int        ev_line     [MAX_EVENTS];
  int        ev_start    [MAX_EVENTS];
  int        ev_end      [MAX_EVENTS];
  int        ev_intensity[MAX_EVENTS];
  bit        ev_eq       [MAX_EVENTS];
  int        ev_eq_addr  [MAX_EVENTS];
  int        ev_eq_data  [MAX_EVENTS];

  // Labels of the ping being built
  int        label_total;
  int        run_total;
  int        parent [256];
  int        created_line [256];

  // Expected beats, in order
  bit [63:0] expect_data [MAX_BEATS];
  bit        expect_last [MAX_BEATS];
  bit        expect_summary [MAX_BEATS];
  int        expect_tail = 0;
  int        expect_head = 0;

  // Previous closed ping
  bit        prev_exists = 0;
  int        prev_regions = 0;
  int        prev_bmin [256];
  int        prev_bmax [256];
  int        prev_lf2  [256];
  int        prev_ll2  [256];
  bit        linked = 1;

  // Labeler's half choice
  bit        live_active = 0;
  bit        live_half = 0;
  bit        live_lost = 0;
  int        ping_number = 0;

  int        close_bound = 0;
  int        errors = 0;
  int        beats_checked = 0;
  int        pings_expected = 0;
  int        pings_lost = 0;
  int        lost_run = 0;
  int        sent_pulses = 0;
  int        stall_pulses = 0;

  function automatic int find_root(int label);
    int node = label;
    while (parent[node] != node)
      node = parent[node];
    return node;
  endfunction

  task automatic begin_ping();
    event_count = 0;
    label_total = 0;
    run_total = 0;
  endtask

  task automatic add_cycle(bit run, bit is_new, int label, int line, int first, int last,
                           int intensity, bit eq, int eq_addr, int eq_data);
    ev_run[event_count]       = run;
    ev_new[event_count]       = is_new;
    ev_label[event_count]     = label;
    ev_line[event_count]      = line;
    ev_start[event_count]     = first;
    ev_end[event_count]       = last;
    ev_intensity[event_count] = intensity;
    ev_eq[event_count]        = eq;
    ev_eq_addr[event_count]   = eq_addr;
    ev_eq_data[event_count]   = eq_data;
    event_count++;
    if (run)
      run_total++;
  endtask

  // New label with its first run
  task automatic add_label(int line, int first, int last, int intensity);
    int label = label_total;
    parent[label] = label;
    created_line[label] = line;
    label_total++;
    add_cycle(1, 1, label, line, first, last, intensity, 1, label, label);
  endtask

  task automatic add_run(int label, int line, int first, int last, int intensity);
    add_cycle(1, 0, label, line, first, last, intensity, 0, 0, 0);
  endtask

  // Union of two live roots, larger onto smaller
  task automatic add_union(int left, int right);
    int low = (left < right) ? left : right;
    int high = (left < right) ? right : left;
    parent[high] = low;
    add_cycle(0, 0, 0, 0, 0, 0, 0, 1, high, low);
  endtask

  task automatic add_gap(int cycles);
    for (int i = 0; i < cycles; i++)
      add_cycle(0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
  endtask

  // Expected beats of a closed ping
  task automatic expect_ping(int ping, int drops, bit label_full, bit queue_drop);
    longint area [256];
    longint intensity [256];
    longint beam [256];
    longint range [256];
    int     line_first [256];
    int     line_last [256];
    int     beam_min [256];
    int     beam_max [256];
    int     region_of [256];
    int     region_root [256];
    int     regions = 0;
    bit [63:0] beat;

    for (int label = 0; label < label_total; label++) begin
      if (parent[label] == label) begin
        region_of[label] = regions;
        region_root[regions] = label;
        area[regions] = 0;
        intensity[regions] = 0;
        beam[regions] = 0;
        range[regions] = 0;
        line_first[regions] = 1000;
        line_last[regions] = -1;
        beam_min[regions] = 1000;
        beam_max[regions] = -1;
        regions++;
      end
    end
    for (int index = 0; index < event_count; index++) begin
      if (ev_run[index]) begin
        int region = region_of[find_root(ev_label[index])];
        int length = ev_end[index] - ev_start[index] + 1;
        area[region] += longint'(length);
        intensity[region] += longint'(ev_intensity[index]);
        for (int b = ev_start[index]; b <= ev_end[index]; b++)
          beam[region] += longint'(b);
        if (ev_line[index] < line_first[region]) line_first[region] = ev_line[index];
        if (ev_line[index] > line_last[region]) line_last[region] = ev_line[index];
        if (ev_start[index] < beam_min[region]) beam_min[region] = ev_start[index];
        if (ev_end[index] > beam_max[region]) beam_max[region] = ev_end[index];
      end
    end
    for (int index = 0; index < event_count; index++) begin
      if (ev_run[index]) begin
        int region = region_of[find_root(ev_label[index])];
        int length = ev_end[index] - ev_start[index] + 1;
        int offset = ev_line[index] - line_first[region];
        range[region] += longint'(length) * longint'(offset);
      end
    end

    // Summary beat, with the lost pings right before this one
    beat = 64'd0;
    beat[15:0]  = 16'(ping);
    beat[31:28] = (lost_run > 15) ? 4'hf : 4'(lost_run);
    lost_run = 0;
    beat[24:16] = 9'(regions);
    beat[25]    = label_full;
    beat[26]    = queue_drop;
    beat[47:32] = (run_total > 65535) ? 16'hffff : 16'(run_total);
    beat[63:48] = 16'(drops);
    expect_data[expect_tail] = beat;
    expect_last[expect_tail] = (regions == 0);
    expect_summary[expect_tail] = 1;
    expect_tail++;

    for (int region = 0; region < regions; region++) begin
      bit [31:0] w0, w1, w2, w3;
      int        assoc = -1;
      bit        int_full = intensity[region] > 64'h7fffff;
      bit        beam_full = beam[region] > 64'h7fffff;
      bit        range_full = range[region] > 64'h3fffff;
      if (linked && prev_exists) begin
        for (int other = prev_regions - 1; other >= 0; other--) begin
          if (beam_min[region] <= prev_bmax[other] && prev_bmin[other] <= beam_max[region] &&
              (line_first[region] / 2) <= prev_ll2[other] && prev_lf2[other] <= (line_last[region] / 2))
            assoc = other;
        end
      end
      beat = 64'd0;
      beat[7:0]   = 8'(region);
      beat[15:8]  = (assoc < 0) ? 8'd0 : 8'(assoc);
      beat[16]    = (assoc >= 0);
      beat[47:32] = 16'(ping);
      expect_data[expect_tail] = beat;
      expect_last[expect_tail] = 0;
      expect_summary[expect_tail] = 0;
      expect_tail++;

      w0 = {6'd0, 9'(line_last[region]), 17'(area[region])};
      w1 = {8'(beam_min[region]), int_full, int_full ? 23'h7fffff : 23'(intensity[region])};
      w2 = {8'(beam_max[region]), beam_full, beam_full ? 23'h7fffff : 23'(beam[region])};
      w3 = {9'(line_first[region]), range_full, range_full ? 22'h3fffff : 22'(range[region])};
      expect_data[expect_tail] = {w1, w0};
      expect_last[expect_tail] = 0;
      expect_summary[expect_tail] = 0;
      expect_tail++;
      expect_data[expect_tail] = {w3, w2};
      expect_last[expect_tail] = (region == regions - 1);
      expect_summary[expect_tail] = 0;
      expect_tail++;
    end

    // Close time allowed with ready high and no live runs
    begin
      int rp = (linked && prev_exists) ? prev_regions : 0;
      close_bound = 2 * label_total + 2 * (label_total - regions) + regions +
                    ((regions + 7) / 8) * (8 + (rp + 1) / 2 + 24) + 16;
    end

    // This ping becomes the previous one
    prev_exists = 1;
    prev_regions = regions;
    for (int region = 0; region < regions; region++) begin
      prev_bmin[region] = beam_min[region];
      prev_bmax[region] = beam_max[region];
      prev_lf2[region]  = line_first[region] / 2;
      prev_ll2[region]  = line_last[region] / 2;
    end
    linked = 1;
    pings_expected++;
  endtask

  // Drivers

  task automatic drive_events();
    for (int index = 0; index < event_count; index++) begin
      @(negedge clk);
      label_valid     = ev_run[index];
      label_new       = ev_new[index];
      label_id        = {live_half, 8'(ev_label[index])};
      label_line      = 9'(ev_line[index]);
      label_start     = 8'(ev_start[index]);
      label_end       = 8'(ev_end[index]);
      label_intensity = 16'(ev_intensity[index]);
      label_beam_sum  = 15'(((ev_start[index] + ev_end[index]) * (ev_end[index] - ev_start[index] + 1)) / 2);
      eq_wr_en        = ev_eq[index];
      eq_wr_addr      = {live_half, 8'(ev_eq_addr[index])};
      eq_wr_data      = {live_half, 8'(ev_eq_data[index])};
    end
    @(negedge clk);
    label_valid = 1'b0;
    label_new   = 1'b0;
    eq_wr_en    = 1'b0;
  endtask

  // Header token: ends the live ping and decides whether the next is lost.
  // The labeler decides in the cycle before its token leaves, so for two
  // tokens in a row the second decision is made while the first is on the bus.
  bit [1:0] busy_early;
  bit       busy_early_valid = 0;

  task automatic send_token(int drops, bit label_full, bit queue_drop, bit keep = 0);
    bit next_half;
    bit [1:0] busy_seen;
    @(negedge clk);
    busy_seen = busy_early_valid ? busy_early : half_busy;
    busy_early_valid = 0;
    token_valid          = 1'b1;
    token_end_active     = live_active;
    token_end_ping       = 16'(ping_number);
    token_end_half       = live_half;
    token_end_lost       = live_lost;
    token_end_labels     = live_lost ? 9'd0 : 9'(label_total);
    token_end_runs       = live_lost ? 16'd0 : 16'(run_total);
    token_end_drops      = 16'(drops);
    token_end_label_full = label_full;
    token_end_queue_drop = queue_drop;
    if (live_active && !live_lost)
      expect_ping(ping_number, drops, label_full, queue_drop);
    if (live_active && live_lost) begin
      linked = 0;
      pings_lost++;
      lost_run++;
    end
    next_half = !live_active ? 1'b0 : (live_lost ? live_half : ~live_half);
    live_lost = busy_seen[next_half];
    live_half = next_half;
    live_active = 1;
    ping_number = ping_number + 1;
    if (keep) begin
      #1;
      busy_early = half_busy;
      busy_early_valid = 1;
    end else begin
      @(negedge clk);
      token_valid = 1'b0;
    end
  endtask

  // Ping shapes

  // Random labels, runs, bursts and unions
  task automatic make_random_ping(int labels, int extra_runs, int union_percent, int max_width);
    int line = 0;
    int runs_left = extra_runs;
    begin_ping();
    if (live_lost)
      return;
    while (label_total < labels || runs_left > 0) begin
      int choice = $urandom_range(0, 99);
      int first = $urandom_range(0, 255);
      int last = first + $urandom_range(0, max_width);
      if (last > 255) last = 255;
      if ($urandom_range(0, 9) == 0 && line < 500)
        line = line + $urandom_range(1, 3);
      if (label_total < labels && (label_total == 0 || choice < 30)) begin
        add_label(line, first, last, $urandom_range(0, 65535));
      end else if (choice < 30 + union_percent) begin
        int a = find_root($urandom_range(0, label_total - 1));
        int b = find_root($urandom_range(0, label_total - 1));
        if (a != b)
          add_union(a, b);
      end else if (runs_left > 0) begin
        int label = $urandom_range(0, label_total - 1);
        int burst = ($urandom_range(0, 3) == 0) ? $urandom_range(2, 6) : 1;
        for (int i = 0; i < burst && runs_left > 0; i++) begin
          add_run(label, line, first, last, $urandom_range(0, 65535));
          runs_left--;
        end
      end else if (label_total < labels) begin
        add_label(line, first, last, $urandom_range(0, 65535));
      end
      if ($urandom_range(0, 4) == 0)
        add_gap($urandom_range(1, 3));
    end
  endtask

  // One label over every live line and beam, and a second region of chained labels
  task automatic make_largest_ping();
    begin_ping();
    if (live_lost)
      return;
    add_label(0, 0, 255, 65280);
    for (int line = 1; line <= 510; line++) begin
      add_run(0, line, 0, 255, 65280);
      if (line >= 100 && line < 130) begin
        // Labels created on successive lines, each joined to the one before
        add_label(line, 10, 20 + (line % 7), 1000 + line);
        add_run(label_total - 1, line, 30, 40, 77);
        if (label_total > 2)
          add_union(find_root(label_total - 2), label_total - 1);
      end
    end

    // Runs and labels that add nothing to saturated sums must keep their flags
    add_run(0, 510, 0, 0, 0);
    add_label(510, 0, 0, 0);
    add_union(0, label_total - 1);
  endtask

  // Plume with labels joined in reverse, so flatten follows long chains
  task automatic make_chain_ping(int labels);
    begin_ping();
    if (live_lost)
      return;
    for (int label = 0; label < labels; label++)
      add_label(label * 2, 100 + (label % 40), 139, 5000);
    for (int label = labels - 1; label > 0; label--) begin
      add_union(label - 1, label);
      add_run($urandom_range(0, labels - 1), labels * 2, 100, 139, 4000);
    end
    for (int line = labels * 2; line < labels * 2 + 200 && line <= 510; line++)
      add_run((line % 3 == 0) ? $urandom_range(0, labels - 1) : 0, line, 100, 139, 65535);
  endtask

  // Two interleaved chains, each label joined to the one two before it
  task automatic make_double_chain_ping(int labels);
    begin_ping();
    if (live_lost)
      return;
    for (int label = 0; label < labels; label++)
      add_label(label, 20 + (label % 2) * 100, 60 + (label % 2) * 100, 3000);
    for (int label = labels - 1; label >= 2; label--)
      add_union(label - 2, label);
  endtask

  // Full ping: 256 labels, 256 regions, boxes in a grid
  task automatic make_full_ping(int shift);
    begin_ping();
    if (live_lost)
      return;
    for (int label = 0; label < 256; label++) begin
      int first = ((label % 16) * 16 + shift) % 240;
      add_label((label / 16) * 30, first, first + 12, 2000 + label);
    end
  endtask

  // Monitor

  bit   beat_was_taken = 1;
  int   lost_pending = 0;
  bit   check_stream = 1;
  int   close_start_cycle = 0;
  int   cycle = 0;
  int   last_beat_cycle = 0;

  // Live traffic met by a running close
  int live_during_close = 0;
  int eq_during_close = 0;
  int merge_frames = 0;
  int frames_blocked = 0;

  always @(posedge clk) begin
    if (u_close.close_active && label_valid)
      live_during_close <= live_during_close + 1;
    if (u_close.close_active && eq_wr_en)
      eq_during_close <= eq_during_close + 1;
    if (u_close.frame_start)
      merge_frames <= merge_frames + 1;
    if (u_close.flatten_on && u_close.merge_work && u_close.frame_step == 2'd0 && u_close.close_rgn_busy != 3'b000)
      frames_blocked <= frames_blocked + 1;
  end

  // A stall error comes once, for the beat in its 1,024th cycle of waiting
  int waited = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && ping_sent)
      sent_pulses <= sent_pulses + 1;
    if (rst_n && err_region_stall) begin
      stall_pulses <= stall_pulses + 1;
      if (waited != 1024) begin
        $display("ERROR cycle %0d: stall error after %0d cycles of waiting", cycle, waited);
        errors++;
      end
    end
    if (!rst_n || !region_valid || region_ready)
      waited = 0;
    else
      waited++;
  end

  // Beats are checked as they are taken
  bit token_last_edge = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      bit token_now;
      bit new_beat;
      token_now = close_token_valid && close_token_active && close_token_lost;
      new_beat = region_valid && beat_was_taken;
      if (token_now)
        lost_pending++;
      token_last_edge = token_now;

      if (region_valid && region_ready) begin
        if (expect_head >= expect_tail) begin
          $display("ERROR cycle %0d: unexpected beat %h", cycle, region_data);
          errors++;
        end else begin
          if (region_data !== expect_data[expect_head] || region_last !== expect_last[expect_head]) begin
            $display("ERROR cycle %0d: beat %0d is %h last %b, expected %h last %b",
                     cycle, expect_head, region_data, region_last,
                     expect_data[expect_head], expect_last[expect_head]);
            errors++;
          end
          expect_head++;
          beats_checked++;
        end
        if (region_last)
          last_beat_cycle = cycle;
      end
      beat_was_taken = !region_valid || region_ready;
    end else begin
      beat_was_taken = 1;
      lost_pending = 0;
      token_last_edge = 0;
      if (region_valid) begin
        $display("ERROR cycle %0d: region_valid high in reset", cycle);
        errors++;
      end
    end
  end

  // A write on port 0 and a read on port 1 of one address in one cycle is
  // not defined by the macro, although its model returns the old word. The
  // close never does it on LBL_EQ and ASSOC; on RGN the slices forward the
  // write, so the read is allowed there.
  int collisions = 0;
  always @(posedge clk) begin
    if (eq_p0_en && eq_p0_we && eq_p1_en && eq_p0_addr == eq_p1_addr)
      collisions <= collisions + 1;
    if (assoc_p0_en && assoc_p0_we && assoc_p1_en && assoc_p0_addr == assoc_p1_addr)
      collisions <= collisions + 1;
  end

  // Stream rule: a beat holds until taken
  reg        hold_valid = 0;
  reg [63:0] hold_data;
  reg        hold_last;
  always @(posedge clk) begin
    if (rst_n && hold_valid && (!region_valid || region_data !== hold_data || region_last !== hold_last)) begin
      $display("ERROR cycle %0d: beat changed while waiting", cycle);
      errors++;
    end
    hold_valid <= region_valid && !region_ready;
    hold_data  <= region_data;
    hold_last  <= region_last;
  end

  // Sequence

  task automatic wait_idle();
    int guard = 0;
    while ((close_busy || expect_head < expect_tail) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 200000) begin
      $display("ERROR: close did not finish, %0d beats outstanding", expect_tail - expect_head);
      errors++;
    end
  endtask

  // Ready is drawn every cycle with this chance, in percent
  int ready_percent = 100;
  always @(negedge clk)
    region_ready <= ($urandom_range(0, 99) < ready_percent);

  int token_cycle;
  int close_cycles;
  int stall_before;

  // Send the token of a ping whose close meets neither live runs nor a stalled stream
  task automatic timed_close(string name);
    token_cycle = cycle + 1;
    send_token(0, 0, 0);
    wait_idle();
    close_cycles = last_beat_cycle - token_cycle;
    $display("FIGURE close_cycles_%0s %0d (limit %0d)", name, close_cycles, close_bound);
    if (close_cycles > close_bound) begin
      $display("ERROR: close of %0s took %0d cycles", name, close_cycles);
      errors++;
    end
  endtask

  initial begin
    $display("wcd_ping_close_tb: start");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // First header after reset ends no ping
    send_token(0, 0, 0);

    // Small ping with unions
    begin_ping();
    add_label(3, 10, 20, 100);
    add_label(3, 40, 50, 200);
    add_run(0, 4, 12, 22, 300);
    add_run(0, 4, 12, 22, 300);
    add_run(0, 4, 12, 22, 300);
    add_label(5, 60, 61, 50);
    add_union(0, 1);
    add_run(1, 6, 30, 45, 400);
    add_label(7, 100, 120, 999);
    add_run(3, 8, 101, 119, 1000);
    drive_events();
    timed_close("small");

    // Empty ping
    begin_ping();
    drive_events();
    timed_close("empty");

    // Random pings, ready random
    for (int ping = 0; ping < 4; ping++) begin
      make_random_ping(20 + ping * 30, 60, 10, 20);
      drive_events();
      send_token(ping, 0, 0);
      ready_percent = 60;
      wait_idle();
      ready_percent = 100;
    end

    // Largest legal region and a chained region
    make_largest_ping();
    drive_events();
    timed_close("largest");

    // Long chains and re-basing
    make_chain_ping(120);
    drive_events();
    timed_close("chain");

    // Merge-bound close: 256 labels, a few regions
    make_random_ping(256, 0, 60, 10);
    drive_events();
    timed_close("merges");

    // Close time with n = R = Rp = 256. The specification's figure for this
    // case, 5,680 cycles, is below its own formula (5,904), and is the limit.
    make_full_ping(0);
    drive_events();
    timed_close("full_first");
    make_full_ping(5);
    drive_events();
    timed_close("256");
    if (close_cycles > 5680) begin
      $display("ERROR: close took %0d cycles, over 5,680", close_cycles);
      errors++;
    end

    // Flatten of a double chain while the next ping's labeler writes compete
    begin_ping();
    drive_events();
    send_token(0, 0, 0);
    wait_idle();
    make_double_chain_ping(200);
    drive_events();
    send_token(0, 0, 0);
    make_random_ping(200, 300, 25, 20);
    drive_events();
    send_token(0, 0, 0);
    wait_idle();

    // Two tokens in consecutive cycles: the ping after them asks for the half
    // whose token is still on the bus, and must be lost
    begin_ping();
    drive_events();
    send_token(0, 0, 0);
    wait_idle();
    make_random_ping(100, 100, 10, 20);
    drive_events();
    send_token(0, 0, 0, 1);
    begin_ping();
    send_token(0, 0, 0);
    if (!live_lost) begin
      $display("ERROR: ping after two back-to-back tokens was not lost");
      errors++;
    end
    make_random_ping(50, 50, 10, 20);
    drive_events();
    send_token(0, 0, 0);
    wait_idle();

    // Back-to-back pings, live runs competing with the close
    for (int ping = 0; ping < 6; ping++) begin
      make_random_ping(120 + ping * 25, 1200, 20, 40);
      drive_events();
      send_token(ping, ping[0], 0);
      ready_percent = (ping >= 3) ? 40 : 100;
    end
    begin_ping();
    drive_events();
    send_token(0, 0, 0);
    wait_idle();
    ready_percent = 100;

    // Ready held low: overruns, stall errors, then release
    stall_before = stall_pulses;
    ready_percent = 0;
    for (int ping = 0; ping < 5; ping++) begin
      make_random_ping(30, 40, 10, 10);
      drive_events();
      send_token(0, 0, 0);
      repeat (700) @(negedge clk);
    end
    ready_percent = 100;
    begin_ping();
    drive_events();
    send_token(0, 0, 0);
    wait_idle();
    if (stall_pulses - stall_before != 1) begin
      $display("ERROR: %0d stall errors with one beat held", stall_pulses - stall_before);
      errors++;
    end
    if (pings_lost == 0) begin
      $display("ERROR: no ping was lost with ready held low");
      errors++;
    end

    // Reset in the middle of a close, then a ping from a fresh start
    begin_ping();
    drive_events();
    send_token(0, 0, 0);
    wait_idle();
    make_random_ping(200, 200, 10, 30);
    drive_events();
    send_token(0, 0, 0);
    repeat (300) @(negedge clk);
    if (!close_busy) begin
      $display("ERROR: no close running at the reset");
      errors++;
    end
    rst_n = 1'b0;
    pings_expected--;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    expect_head = expect_tail;
    prev_exists = 0;
    linked = 1;
    live_active = 0;
    lost_run = 0;
    live_lost = 0;
    live_half = 0;
    @(negedge clk);
    send_token(0, 0, 0);
    make_random_ping(40, 40, 10, 30);
    drive_events();
    timed_close("after_reset");

    repeat (20) @(negedge clk);
    if (sent_pulses != pings_expected) begin
      $display("ERROR: %0d pings sent, %0d expected", sent_pulses, pings_expected);
      errors++;
    end
    if (collisions != 0) begin
      $display("ERROR: %0d cycles wrote and read one address", collisions);
      errors++;
    end
    if (expect_head != expect_tail) begin
      $display("ERROR: %0d beats never came", expect_tail - expect_head);
      errors++;
    end
    $display("pings %0d, lost %0d, beats %0d, stall errors %0d", pings_expected, pings_lost,
             beats_checked, stall_pulses);
    $display("live runs during a close %0d, labeler writes during a close %0d, merge frames %0d, frames held back %0d",
             live_during_close, eq_during_close, merge_frames, frames_blocked);
    if (live_during_close < 1000 || eq_during_close < 100 || frames_blocked < 10) begin
      $display("ERROR: too little live traffic met the close");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("ERROR: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
