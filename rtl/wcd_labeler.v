// Run labeler for 8-connected regions. Each cycle it consumes at most one run
// of the previous line from a small window that is prefetched from LBL_RUN,
// and retires at most one run of the current line, with at most one union of
// two roots. A flat alias table names the live root of every label of the
// ping, and every root held in a register is moved to the smaller root in the
// cycle of a union, so a label read back from LBL_RUN never names a root that
// has already been merged away. The first runs of each line are captured into
// the window of the next walk as they retire, which lets the next walk start
// in the cycle of the last retirement.
module wcd_labeler (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        queue_valid,
  input  wire [56:0] queue_entry,
  input  wire        queue_next_valid,
  input  wire [56:0] queue_next_entry,
  output wire        queue_pop,

  output reg         run_p0_en,
  output reg         run_p0_we,
  output reg  [7:0]  run_p0_addr,
  output wire [3:0]  run_p0_wmask,
  output reg  [31:0] run_p0_wdata,
  input  wire [31:0] run_p0_rdata,
  output wire        run_p1_en,
  output wire [7:0]  run_p1_addr,
  input  wire [31:0] run_p1_rdata,

  output reg         eq_wr_en,
  output reg  [8:0]  eq_wr_addr,
  output reg  [8:0]  eq_wr_data,

  input  wire [1:0]  half_busy,

  output reg         label_valid,
  output reg         label_new,
  output reg  [8:0]  label_id,
  output reg  [8:0]  label_line,
  output reg  [7:0]  label_start,
  output reg  [7:0]  label_end,
  output reg  [15:0] label_intensity,
  output reg  [14:0] label_beam_sum,

  output reg         token_valid,
  output reg         token_end_active,
  output reg  [15:0] token_end_ping,
  output reg         token_end_half,
  output reg         token_end_lost,
  output reg  [8:0]  token_end_labels,
  output reg  [15:0] token_end_runs,
  output reg  [15:0] token_end_drops,
  output reg         token_end_label_full,
  output reg         token_end_queue_drop,

  output reg         err_label_full,
  output reg         err_overrun
);

  // Previous runs held per window, enough to cover the three-cycle fetch
  // latency with two runs of look-ahead and one cycle of write blocking.
  localparam WINDOW = 6;
  localparam WIDTH  = 8 * WINDOW;

  // Queue head fields
  wire        head_run       = queue_valid & ~queue_entry[56];
  wire        head_token     = queue_valid & queue_entry[56];
  wire [15:0] head_intensity = queue_entry[15:0];
  wire [14:0] head_beam_sum  = queue_entry[30:16];
  wire [7:0]  head_end       = queue_entry[38:31];
  wire [7:0]  head_start     = queue_entry[46:39];
  wire [8:0]  head_line      = queue_entry[55:47];

  // Ping state
  reg        ping_active;
  reg [15:0] ping_number;
  reg        ping_half;
  reg        ping_lost;
  reg [8:0]  label_count;
  reg [15:0] run_count;
  reg [15:0] drop_count;
  reg        label_full_seen;

  // Walk state
  reg        walk_active;
  reg [8:0]  walk_line;
  reg [7:0]  line_written;

  // Current run
  reg        cur_valid;
  reg [7:0]  cur_start;
  reg [7:0]  cur_end;
  reg [8:0]  cur_reach;
  reg [15:0] cur_intensity;
  reg [14:0] cur_beam_sum;
  reg        cur_has_root;
  reg [7:0]  cur_root;

  // Last consumed previous run
  reg        last_valid;
  reg [7:0]  last_end;
  reg [7:0]  last_root;

  // Previous-run windows, indexed by the parity of the line they hold
  reg [2*WIDTH-1:0] win_start;
  reg [2*WIDTH-1:0] win_end;
  reg [2*WIDTH-1:0] win_root;
  reg [5:0]         win_count;
  reg [15:0]        win_remaining;
  reg [15:0]        win_fetch;

  // Fetch pipeline and registered write
  reg        fetch1_valid;
  reg        fetch1_window;
  reg        fetch2_valid;
  reg        fetch2_window;
  reg        write_pending;

  // Alias table, live root of each label of the ping
  reg [2047:0] alias_root;

  // Walk windows
  // The previous line is the one of opposite parity, and the window of the
  // current line's own parity collects its first runs for the next walk.
  wire active_window  = ~walk_line[0];
  wire capture_window = walk_line[0];

  wire [2:0] active_count     = active_window ? win_count[5:3] : win_count[2:0];
  wire [7:0] active_remaining = active_window ? win_remaining[15:8] : win_remaining[7:0];
  wire [7:0] prev_start       = active_window ? win_start[WIDTH +: 8] : win_start[0 +: 8];
  wire [7:0] prev_end         = active_window ? win_end[WIDTH +: 8] : win_end[0 +: 8];
  wire [7:0] prev_root        = active_window ? win_root[WIDTH +: 8] : win_root[0 +: 8];
  wire [7:0] after_start      = active_window ? win_start[WIDTH + 8 +: 8] : win_start[8 +: 8];

  // Consume and touch
  wire consume = cur_valid & (active_count != 3'd0) & ({1'b0, prev_start} <= cur_reach);
  wire touch   = consume & ({1'b0, cur_start} <= {1'b0, prev_end} + 9'd1);

  // Retire when the next previous run starts beyond reach or none is left
  wire       following_exists = consume ? (active_remaining > 8'd1) : (active_remaining != 8'd0);
  wire       following_here   = consume ? (active_count > 3'd1) : (active_count != 3'd0);
  wire [7:0] following_start  = consume ? after_start : prev_start;
  wire       retire = cur_valid & (~following_exists | (following_here & ({1'b0, following_start} > cur_reach)));

  // Union
  wire       prev_smaller = prev_root < cur_root;
  wire       merge        = touch & cur_has_root & (prev_root != cur_root);
  wire [7:0] union_small  = prev_smaller ? prev_root : cur_root;
  wire [7:0] union_large  = prev_smaller ? cur_root : prev_root;
  wire       root_after_valid = touch | cur_has_root;
  wire [7:0] root_after = (touch & cur_has_root) ? union_small : (touch ? prev_root : cur_root);

  function [7:0] live;
    input [7:0] root;
    begin
      live = (merge && root == union_large) ? union_small : root;
    end
  endfunction

  // Retirement and labels
  wire       wants_label  = retire & ~root_after_valid;
  wire       label_drop   = wants_label & label_count[8];
  wire       make_label   = wants_label & ~label_count[8];
  wire       retire_keep  = retire & ~label_drop;
  wire [7:0] retire_root  = root_after_valid ? root_after : label_count[7:0];

  // Queue head handling
  // Runs of a lost ping, and any run before the first header, are popped
  // and dropped one a cycle.
  wire dropping    = ~ping_active | ping_lost;
  wire cur_free    = ~cur_valid | retire;
  wire same_line   = walk_active & (head_line == walk_line);
  wire next_line   = walk_active & (head_line == walk_line + 9'd1);
  wire load        = ~dropping & head_run & cur_free;
  wire load_same   = load & same_line;
  wire load_new    = load & ~same_line;
  wire take_token  = head_token & ~cur_valid;
  wire drop_pop    = dropping & head_run;

  assign queue_pop = load | take_token | drop_pop;

  // First consume of a new walk
  // The next walk runs against the window that the ending walk captured,
  // and may take its first previous run in the cycle of the last retirement.
  // It only adopts that run's root, so the cycle still holds one union.
  wire [7:0] first_start = capture_window ? win_start[WIDTH +: 8] : win_start[0 +: 8];
  wire [7:0] first_end   = capture_window ? win_end[WIDTH +: 8] : win_end[0 +: 8];
  wire [7:0] first_root  = live(capture_window ? win_root[WIDTH +: 8] : win_root[0 +: 8]);
  wire       first_here  = (capture_window ? win_count[5:3] : win_count[2:0]) != 3'd0;
  wire       first_consume = load_new & next_line & first_here & ({1'b0, first_start} <= {1'b0, head_end} + 9'd1);
  wire       first_touch   = first_consume & ({1'b0, head_start} <= {1'b0, first_end} + 9'd1);

  // Last consumed previous run, after this cycle
  reg       last_valid_next;
  reg [7:0] last_end_next;
  reg [7:0] last_root_next;

  always @* begin
    if (take_token) begin
      last_valid_next = 1'b0;
      last_end_next   = last_end;
      last_root_next  = last_root;
    end else if (load_new) begin
      last_valid_next = first_consume;
      last_end_next   = first_end;
      last_root_next  = first_root;
    end else if (consume) begin
      last_valid_next = 1'b1;
      last_end_next   = prev_end;
      last_root_next  = touch ? root_after : prev_root;
    end else begin
      last_valid_next = last_valid;
      last_end_next   = last_end;
      last_root_next  = live(last_root);
    end
  end

  wire last_touch = last_valid_next & ({1'b0, head_start} <= {1'b0, last_end_next} + 9'd1);

  // Fetch from LBL_RUN
  // A read of the half that the registered write targets is held back one
  // cycle, because a read and a write of one address in the same cycle are
  // undefined in the macro.
  wire [1:0] active_in_flight = {1'b0, fetch1_valid & (fetch1_window == active_window)} + {1'b0, fetch2_valid & (fetch2_window == active_window)};
  wire [3:0] active_held      = {1'b0, active_count} + {2'b00, active_in_flight};
  wire       fetch = walk_active & (active_remaining > {4'd0, active_held}) & (active_held < WINDOW) & ~(write_pending & (run_p0_addr[7] == active_window));

  assign run_p1_en   = fetch;
  assign run_p1_addr = {active_window, active_window ? win_fetch[14:8] : win_fetch[6:0]};

  // Translation of a fetched label
  wire [7:0] fetched_label = run_p1_rdata[23:16];
  wire [7:0] fetched_root  = live(alias_root[{fetched_label, 3'b000} +: 8]);

  // Window flushes
  reg [1:0] flush;

  always @* begin
    flush[0] = take_token | (load_new & (~next_line | ~head_line[0]));
    flush[1] = take_token | (load_new & (~next_line | head_line[0]));
  end

  // Window next state
  reg [2*WIDTH-1:0] win_start_next;
  reg [2*WIDTH-1:0] win_end_next;
  reg [2*WIDTH-1:0] win_root_next;
  reg [5:0]         win_count_next;
  reg [15:0]        win_remaining_next;
  reg [15:0]        win_fetch_next;
  reg [2:0]         count;
  reg [7:0]         remaining;
  reg [7:0]         fetched;
  reg             shift;
  reg             capture;
  reg             append;
  reg [2:0]       kept;
  reg [7:0]       append_start;
  reg [7:0]       append_end;
  reg [7:0]       append_root;
  integer         w;
  integer         i;

  always @* begin
    for (w = 0; w < 2; w = w + 1) begin
      count     = win_count[w * 3 +: 3];
      remaining = win_remaining[w * 8 +: 8];
      fetched   = win_fetch[w * 8 +: 8];
      shift     = (w[0] == active_window && consume) || (w[0] == capture_window && first_consume);
      capture   = (w[0] == capture_window) && retire_keep && (fetched == line_written);
      kept      = count - {2'b00, shift};
      append    = (capture && kept < WINDOW) || (fetch2_valid && fetch2_window == w[0]);
      if (capture) begin
        append_start = cur_start;
        append_end   = cur_end;
        append_root  = retire_root;
      end else begin
        append_start = run_p1_rdata[7:0];
        append_end   = run_p1_rdata[15:8];
        append_root  = fetched_root;
      end

      for (i = 0; i < WINDOW; i = i + 1) begin
        if (shift && i < WINDOW - 1) begin
          win_start_next[w * WIDTH + i * 8 +: 8] = win_start[w * WIDTH + (i + 1) * 8 +: 8];
          win_end_next[w * WIDTH + i * 8 +: 8]   = win_end[w * WIDTH + (i + 1) * 8 +: 8];
          win_root_next[w * WIDTH + i * 8 +: 8]  = live(win_root[w * WIDTH + (i + 1) * 8 +: 8]);
        end else begin
          win_start_next[w * WIDTH + i * 8 +: 8] = win_start[w * WIDTH + i * 8 +: 8];
          win_end_next[w * WIDTH + i * 8 +: 8]   = win_end[w * WIDTH + i * 8 +: 8];
          win_root_next[w * WIDTH + i * 8 +: 8]  = live(win_root[w * WIDTH + i * 8 +: 8]);
        end
        if (append && kept == i[2:0]) begin
          win_start_next[w * WIDTH + i * 8 +: 8] = append_start;
          win_end_next[w * WIDTH + i * 8 +: 8]   = append_end;
          win_root_next[w * WIDTH + i * 8 +: 8]  = append_root;
        end
      end

      win_count_next[w * 3 +: 3]     = kept + {2'b00, append};
      win_remaining_next[w * 8 +: 8] = remaining - {7'd0, shift} + {7'd0, (w[0] == capture_window) && retire_keep};
      win_fetch_next[w * 8 +: 8]     = fetched + {7'd0, (capture && kept < WINDOW) || (fetch && w[0] == active_window)};

      if (flush[w]) begin
        win_count_next[w * 3 +: 3]     = 3'd0;
        win_remaining_next[w * 8 +: 8] = 8'd0;
        win_fetch_next[w * 8 +: 8]     = 8'd0;
      end
    end
  end

  // Windows
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_count     <= 6'd0;
      win_remaining <= 16'd0;
      win_fetch     <= 16'd0;
    end else begin
      win_count     <= win_count_next;
      win_remaining <= win_remaining_next;
      win_fetch     <= win_fetch_next;
    end
  end

  // Window contents are qualified by their counts
  always @(posedge clk) begin
    win_start <= win_start_next;
    win_end   <= win_end_next;
    win_root  <= win_root_next;
  end

  // Fetch pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch1_valid  <= 1'b0;
      fetch1_window <= 1'b0;
      fetch2_valid  <= 1'b0;
      fetch2_window <= 1'b0;
    end else begin
      fetch1_valid  <= fetch & ~flush[active_window];
      fetch1_window <= active_window;
      fetch2_valid  <= fetch1_valid & ~flush[fetch1_window];
      fetch2_window <= fetch1_window;
    end
  end

  // Alias table
  // A union moves every label of the larger root to the smaller one, so the
  // table always names live roots. Entries are only read for labels that the
  // ping has given out, so they need no reset.
  integer label;

  always @(posedge clk) begin
    for (label = 0; label < 256; label = label + 1) begin
      if (make_label && label_count[7:0] == label[7:0])
        alias_root[label * 8 +: 8] <= label_count[7:0];
      else if (merge && alias_root[label * 8 +: 8] == union_large)
        alias_root[label * 8 +: 8] <= union_small;
    end
  end

  // Current run
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid     <= 1'b0;
      cur_start     <= 8'd0;
      cur_end       <= 8'd0;
      cur_reach     <= 9'd0;
      cur_intensity <= 16'd0;
      cur_beam_sum  <= 15'd0;
      cur_has_root  <= 1'b0;
      cur_root      <= 8'd0;
    end else if (load) begin
      cur_valid     <= 1'b1;
      cur_start     <= head_start;
      cur_end       <= head_end;
      cur_reach     <= {1'b0, head_end} + 9'd1;
      cur_intensity <= head_intensity;
      cur_beam_sum  <= head_beam_sum;
      if (load_same) begin
        cur_has_root <= last_touch;
        cur_root     <= last_root_next;
      end else begin
        cur_has_root <= first_touch;
        cur_root     <= first_root;
      end
    end else if (retire) begin
      cur_valid     <= 1'b0;
    end else begin
      cur_has_root  <= root_after_valid;
      cur_root      <= root_after;
    end
  end

  // Last consumed run and walk
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid   <= 1'b0;
      last_end     <= 8'd0;
      last_root    <= 8'd0;
      walk_active  <= 1'b0;
      walk_line    <= 9'd0;
      line_written <= 8'd0;
    end else begin
      last_valid <= last_valid_next;
      last_end   <= last_end_next;
      last_root  <= last_root_next;
      if (take_token) begin
        walk_active  <= 1'b0;
        line_written <= 8'd0;
      end else if (load_new) begin
        walk_active  <= 1'b1;
        walk_line    <= head_line;
        line_written <= 8'd0;
      end else if (retire_keep) begin
        line_written <= line_written + 8'd1;
      end
    end
  end

  // LBL_RUN write, registered
  assign run_p0_wmask = 4'b1111;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      run_p0_en     <= 1'b0;
      run_p0_we     <= 1'b0;
      run_p0_addr   <= 8'd0;
      run_p0_wdata  <= 32'd0;
    end else begin
      write_pending <= retire_keep;
      run_p0_en     <= retire_keep;
      run_p0_we     <= retire_keep;
      if (retire_keep) begin
        run_p0_addr  <= {walk_line[0], line_written[6:0]};
        run_p0_wdata <= {8'd0, retire_root, cur_end, cur_start};
      end
    end
  end

  // LBL_EQ write
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_wr_en   <= 1'b0;
      eq_wr_addr <= 9'd0;
      eq_wr_data <= 9'd0;
    end else begin
      eq_wr_en <= merge | make_label;
      if (merge) begin
        eq_wr_addr <= {ping_half, union_large};
        eq_wr_data <= {ping_half, union_small};
      end else if (make_label) begin
        eq_wr_addr <= {ping_half, label_count[7:0]};
        eq_wr_data <= {ping_half, label_count[7:0]};
      end
    end
  end

  // Broadcast of retired runs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_valid     <= 1'b0;
      label_new       <= 1'b0;
      label_id        <= 9'd0;
      label_line      <= 9'd0;
      label_start     <= 8'd0;
      label_end       <= 8'd0;
      label_intensity <= 16'd0;
      label_beam_sum  <= 15'd0;
    end else begin
      label_valid <= retire_keep;
      if (retire_keep) begin
        label_new       <= ~root_after_valid;
        label_id        <= {ping_half, retire_root};
        label_line      <= walk_line;
        label_start     <= cur_start;
        label_end       <= cur_end;
        label_intensity <= cur_intensity;
        label_beam_sum  <= cur_beam_sum;
      end
    end
  end

  // Ping figures
  // A ping that is lost keeps its place in the alternation of halves, so
  // the ping after it asks for the same half again.
  wire        new_half = ~ping_active ? 1'b0 : (ping_lost ? ping_half : ~ping_half);
  wire        new_lost = half_busy[new_half];
  wire [14:0] queue_drops = queue_entry[30:16];
  wire [16:0] drops_total = {1'b0, drop_count} + {2'b00, queue_drops};
  wire        count_drop  = label_drop | (drop_pop & ping_active);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_active     <= 1'b0;
      ping_number     <= 16'd0;
      ping_half       <= 1'b0;
      ping_lost       <= 1'b0;
      label_count     <= 9'd0;
      run_count       <= 16'd0;
      drop_count      <= 16'd0;
      label_full_seen <= 1'b0;
    end else if (take_token) begin
      ping_active     <= 1'b1;
      ping_number     <= queue_entry[15:0];
      ping_half       <= new_half;
      ping_lost       <= new_lost;
      label_count     <= 9'd0;
      run_count       <= 16'd0;
      drop_count      <= 16'd0;
      label_full_seen <= 1'b0;
    end else begin
      if (make_label)
        label_count <= label_count + 9'd1;
      if (retire_keep && run_count != 16'hffff)
        run_count <= run_count + 16'd1;
      if (count_drop && drop_count != 16'hffff)
        drop_count <= drop_count + 16'd1;
      if (label_drop)
        label_full_seen <= 1'b1;
    end
  end

  // Token pass-on
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid          <= 1'b0;
      token_end_active     <= 1'b0;
      token_end_ping       <= 16'd0;
      token_end_half       <= 1'b0;
      token_end_lost       <= 1'b0;
      token_end_labels     <= 9'd0;
      token_end_runs       <= 16'd0;
      token_end_drops      <= 16'd0;
      token_end_label_full <= 1'b0;
      token_end_queue_drop <= 1'b0;
    end else begin
      token_valid <= take_token;
      if (take_token) begin
        token_end_active     <= ping_active;
        token_end_ping       <= ping_number;
        token_end_half       <= ping_half;
        token_end_lost       <= ping_lost;
        token_end_labels     <= label_count;
        token_end_runs       <= run_count;
        token_end_drops      <= drops_total[16] ? 16'hffff : drops_total[15:0];
        token_end_label_full <= label_full_seen;
        token_end_queue_drop <= (queue_drops != 15'd0);
      end
    end
  end

  // Error pulses
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_label_full <= 1'b0;
      err_overrun    <= 1'b0;
    end else begin
      err_label_full <= label_drop;
      err_overrun    <= take_token & new_lost;
    end
  end

endmodule
