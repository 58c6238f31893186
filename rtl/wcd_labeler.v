// Run labeler for 8-connected regions. Each cycle it consumes at most one run
// of the previous line from a small window that is prefetched from LBL_RUN,
// and retires at most one run of the current line, with at most one union of
// two roots. A flat alias table names the live root of every label of the
// ping, and every root held in a register follows each union to the smaller
// root, so a label read back from LBL_RUN never names a root that has already
// been merged away. The first runs of each line are captured into the window
// of the next walk as they retire, which lets the next walk start in the
// cycle of the last retirement. A retirement that reads no previous run lets
// the run at the queue head take its first previous run in the same cycle.
// Header tokens are taken in the cycle in which the last run of their ping
// retires, all the due ones at once, and the first run of the next ping
// loads in that same cycle, so headers cost the walk no cycle. The tokens
// then leave one a cycle.
module wcd_labeler (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        queue_valid,
  input  wire [40:0] queue_entry,
  output wire        queue_pop,
  input  wire        token_due,
  input  wire        token_one,
  input  wire        token_two,
  input  wire        token_odd,
  output wire        token_pop,
  output wire [1:0]  token_lost,
  output wire [41:0] token_counts,
  input  wire        leave_waiting,
  input  wire        leave_several,
  input  wire        leave_lost,
  input  wire        leave_follows,
  input  wire        leave_first,
  input  wire [15:0] leave_ping,
  input  wire [14:0] leave_drops,
  input  wire [41:0] leave_counts,
  output wire        leave_pop,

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

  // Previous runs held per window, enough to cover the four-cycle fetch
  // latency with two runs of look-ahead and one cycle of write blocking.
  localparam WINDOW = 7;
  localparam WIDTH  = 8 * WINDOW;

  // Queue head fields
  // Due tokens stand before the head run, which loads with them.
  wire        head_token     = token_due;
  wire        head_run       = queue_valid;
  wire [15:0] head_intensity = queue_entry[15:0];
  wire [7:0]  head_end       = queue_entry[23:16];
  wire [7:0]  head_start     = queue_entry[31:24];
  wire [8:0]  head_line      = queue_entry[40:32];

  // Touch tests compare a start less one with an end, which keeps the
  // incrementer off the union path (a start of 0 touches every end).
  wire [7:0]  head_back      = (head_start == 8'd0) ? 8'd0 : head_start - 8'd1;

  // Ping state
  reg        ping_active;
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

  // Counter steps are formed from the registers alone, so that the late
  // retire decision only selects.
  wire [8:0]  label_count_more  = label_count + 9'd1;
  wire [15:0] run_count_more    = (run_count == 16'hffff) ? run_count : run_count + 16'd1;
  wire [15:0] drop_count_more   = (drop_count == 16'hffff) ? drop_count : drop_count + 16'd1;
  wire [7:0]  line_written_more = line_written + 8'd1;

  // Current run
  reg        cur_valid;
  reg [7:0]  cur_start;
  reg [7:0]  cur_end;
  reg [8:0]  cur_reach;
  reg [7:0]  cur_back;
  reg [15:0] cur_intensity;
  reg        cur_has_root;
  reg [7:0]  cur_root;

  // Last consumed previous run
  reg        last_valid;
  reg [7:0]  last_end;
  reg [7:0]  last_root;

  // Window of the previous line, consumed by the walk and refilled from
  // LBL_RUN, and window of the current line, which collects its first runs
  // as they retire and becomes the next walk's window
  reg [WIDTH-1:0] act_start;
  reg [WIDTH-1:0] act_end;
  reg [WIDTH-1:0] act_root;
  reg [2:0]       act_count;
  reg [7:0]       act_remaining;
  reg [7:0]       act_fetch;
  reg             act_any;
  reg             act_several;
  reg [WIDTH-1:0] cap_start;
  reg [WIDTH-1:0] cap_end;
  reg [WIDTH-1:0] cap_root;
  reg [2:0]       cap_count;

  // Fetch pipeline and registered write
  reg        fetch1_valid;
  reg        fetch2_valid;
  reg        fetch3_valid;
  reg [7:0]  fetch3_start;
  reg [7:0]  fetch3_end;
  reg [7:0]  fetch3_root;
  reg        merge_q;
  reg [7:0]  union_small_q;
  reg [7:0]  union_large_q;
  reg        merge_alias;
  reg [7:0]  union_small_alias;
  reg [7:0]  union_large_alias;
  reg        write_pending;

  // Alias table, live root of each label of the ping
  reg [2047:0] alias_root;

  // Window roots lag one union behind, which each read applies, so that
  // the union of a cycle does not reach every window entry in that cycle.
  function [7:0] redirect;
    input       merge_now;
    input [7:0] to_large;
    input [7:0] to_small;
    input [7:0] root;
    begin
      redirect = (merge_now && root == to_large) ? to_small : root;
    end
  endfunction

  // Previous run and the one after it
  wire [7:0] prev_start  = act_start[7:0];
  wire [7:0] prev_end    = act_end[7:0];
  wire [7:0] prev_root   = redirect(merge_q, union_large_q, union_small_q, act_root[7:0]);
  wire [7:0] after_start = act_start[15:8];

  // Consume and touch
  wire prev_beyond  = {1'b0, prev_start} > cur_reach;
  wire after_beyond = {1'b0, after_start} > cur_reach;
  wire consume = cur_valid & (act_count != 3'd0) & ~prev_beyond;
  wire touch   = consume & (cur_back <= prev_end);

  // Retire when the next previous run starts beyond reach or none is left
  wire retire_after_consume = ~act_several | ((act_count >= 3'd2) & after_beyond);
  wire retire_without       = ~act_any | ((act_count != 3'd0) & prev_beyond);
  wire retire = cur_valid & (consume ? retire_after_consume : retire_without);

  // Union
  // The comparisons are made for the stored root and for the root that the
  // pending union gives it, and selected after, to keep the pending
  // correction off the union path.
  wire       prev_moved   = merge_q && act_root[7:0] == union_large_q;
  wire       prev_smaller = prev_moved ? (union_small_q < cur_root) : (act_root[7:0] < cur_root);
  wire       prev_other   = prev_moved ? (union_small_q != cur_root) : (act_root[7:0] != cur_root);
  wire       merge        = touch & cur_has_root & prev_other;
  wire [7:0] union_small  = prev_smaller ? prev_root : cur_root;
  wire [7:0] union_large  = prev_smaller ? cur_root : prev_root;
  wire       root_after_valid = touch | cur_has_root;
  wire [7:0] root_after = (touch & cur_has_root) ? union_small : (touch ? prev_root : cur_root);

  // Retirement and labels
  wire       wants_label  = retire & ~root_after_valid;
  wire       label_drop   = wants_label & label_count[8];
  wire       make_label   = wants_label & ~label_count[8];
  wire       retire_keep  = retire & ~label_drop;
  wire [7:0] retire_root  = root_after_valid ? root_after : label_count[7:0];

  // Pings opened by the due tokens
  // Halves alternate from ping to ping, a lost ping included, and the first
  // ping after reset takes half 0. A ping is lost if its half is held by
  // the close, by the region unit or by a token still waiting to leave
  // here, or if an earlier token of the same take closes that half. So only
  // the first two tokens of a take can open a live ping: the third opens
  // the first one's half, which that ping or an earlier one holds, and so on.
  reg  [1:0] half_ending;
  wire [1:0] busy       = half_busy | half_ending;
  wire       closes_now = ping_active & ~ping_lost;
  wire       half1      = ping_active & ~ping_half;
  wire       half2      = ~half1;
  wire       lost1      = busy[half1];
  wire       lost2      = busy[half2] | (closes_now & (ping_half == half2));

  // The ping that the run at the head belongs to
  wire       new_half   = token_odd ? half1 : half2;
  wire       new_lost   = token_one ? lost1 : (token_two ? lost2 : 1'b1);

  // Queue head handling
  // A token is taken once the last run of its ping retires, together with
  // that run's counts. Runs of a lost ping, and any run before the first
  // header, are popped and dropped one a cycle. With no run behind them the
  // due tokens wait while two or more taken tokens are still to leave. They
  // would leave no earlier if taken now, and tokens that come meanwhile join
  // their place instead of taking places of their own.
  wire cur_free    = ~cur_valid | retire;
  wire dropping    = head_token ? new_lost : (~ping_active | ping_lost);
  wire same_line   = walk_active & ~head_token & (head_line == walk_line);
  wire next_line   = walk_active & ~head_token & (head_line == walk_line + 9'd1);
  wire load        = ~dropping & head_run & cur_free;
  wire load_same   = load & same_line;
  wire load_new    = load & ~same_line;
  wire take_token  = head_token & cur_free & (head_run | ~leave_several);
  wire drop_pop    = dropping & head_run & (~head_token | cur_free);

  assign queue_pop = load | drop_pop;
  assign token_pop  = take_token;
  assign token_lost = {lost2, lost1};

  // Early consume for the queue head
  // A retirement without a consume leaves the read side free, so the head run
  // takes the next previous run now and adopts its root. It is held back when
  // the last consumed run also touches the head, because joining the two
  // roots would be a second union in the cycle.
  wire head_meets_last = last_valid & (head_back <= last_end);
  wire head_meets_prev = (head_back <= prev_end);
  wire prev_for_head   = ({1'b0, prev_start} <= {1'b0, head_end} + 9'd1);
  wire early_consume   = load_same & (act_count != 3'd0) & prev_beyond & prev_for_head & ~head_meets_last;
  wire take            = consume | early_consume;

  // First consume of a new walk
  // The next walk runs against the window that the ending walk captured,
  // and may take its first previous run in the cycle of the last retirement.
  // It only adopts that run's root, so the cycle still holds one union.
  wire [7:0] first_start   = cap_start[7:0];
  wire [7:0] first_end     = cap_end[7:0];
  wire [7:0] first_root    = redirect(merge, union_large, union_small, redirect(merge_q, union_large_q, union_small_q, cap_root[7:0]));
  wire       first_reach   = ({1'b0, first_start} <= {1'b0, head_end} + 9'd1);
  wire       switch_ready  = ~dropping & head_run & next_line;
  wire       first_take    = switch_ready & (cap_count != 3'd0) & first_reach;
  wire       first_consume = first_take & cur_free;
  wire       first_touch   = first_consume & (head_back <= first_end);
  wire       switch        = load_new & next_line;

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
    end else if (early_consume) begin
      last_valid_next = 1'b1;
      last_end_next   = prev_end;
      last_root_next  = prev_root;
    end else begin
      // A union always consumes the run that becomes the last consumed
      // one, so a root kept here is never the one merged away.
      last_valid_next = last_valid;
      last_end_next   = last_end;
      last_root_next  = last_root;
    end
  end

  // The next run's touch with the last consumed run is compared against
  // both candidates ahead of the consume decision.
  wire last_touch = take ? head_meets_prev : head_meets_last;

  // Fetch from LBL_RUN
  // A read of the half that the registered write targets is held back one
  // cycle, because a read and a write of one address in the same cycle are
  // undefined in the macro.
  wire [1:0] in_flight = {1'b0, fetch1_valid} + {1'b0, fetch2_valid} + {1'b0, fetch3_valid};
  wire [3:0] held      = {1'b0, act_count} + {2'b00, in_flight};
  wire       prev_half = ~walk_line[0];
  wire       fetch = walk_active & (act_remaining > {4'd0, held}) & (held < WINDOW) & ~(write_pending & (run_p0_addr[7] == prev_half));
  wire       flush = load_new | take_token;

  assign run_p1_en   = fetch;
  assign run_p1_addr = {prev_half, act_fetch[6:0]};

  // Translation of a fetched label
  // The table lags one union, which the lookup applies. The result is
  // registered, and the union of the lookup cycle is applied on the way into
  // the window, which keeps its own lag of one union.
  wire [7:0] fetched_label = run_p1_rdata[23:16];
  wire [7:0] fetched_entry = alias_root[{fetched_label, 3'b000} +: 8];
  wire [7:0] fetched_alias = (merge_q && fetched_entry == union_large_q) ? union_small_q : fetched_entry;
  wire [7:0] fetched_root  = (merge_q && fetch3_root == union_large_q) ? union_small_q : fetch3_root;

  // Window next state
  // At a switch the capture window moves into the walk window, less the
  // run that the new walk takes at once, plus the run retiring now.
  wire       capture   = retire_keep & (cap_count < WINDOW);

  // The moved window is built from conditions that hold if the switch
  // happens, so that only the final select waits for the retire decision.
  wire       keep_if_retire = root_after_valid | ~label_count[8];
  wire       capture_moved  = cur_valid & keep_if_retire & (cap_count < WINDOW);
  wire [7:0] written_less   = line_written - 8'd1;
  wire       written_grow   = cur_valid & keep_if_retire;
  wire [2:0] act_kept  = act_count - {2'b00, take};
  wire [2:0] cap_kept  = cap_count - {2'b00, first_take};
  wire       act_fill  = fetch3_valid;

  reg [WIDTH-1:0] act_start_next;
  reg [WIDTH-1:0] act_end_next;
  reg [WIDTH-1:0] act_root_next;
  reg [2:0]       act_count_next;
  reg [7:0]       act_remaining_next;
  reg [7:0]       act_fetch_next;
  reg [WIDTH-1:0] cap_start_next;
  reg [WIDTH-1:0] cap_end_next;
  reg [WIDTH-1:0] cap_root_next;
  reg [2:0]       cap_count_next;
  reg [WIDTH-1:0] filled_start;
  reg [WIDTH-1:0] filled_end;
  reg [WIDTH-1:0] filled_root;
  reg [WIDTH-1:0] moved_start;
  reg [WIDTH-1:0] moved_end;
  reg [WIDTH-1:0] moved_root;
  integer         i;

  always @* begin
    for (i = 0; i < WINDOW; i = i + 1) begin
      // Walk window: shift on consume, fill from the fetch
      if (take && i < WINDOW - 1) begin
        act_start_next[i * 8 +: 8] = act_start[(i + 1) * 8 +: 8];
        act_end_next[i * 8 +: 8]   = act_end[(i + 1) * 8 +: 8];
        act_root_next[i * 8 +: 8]  = redirect(merge_q, union_large_q, union_small_q, act_root[(i + 1) * 8 +: 8]);
      end else begin
        act_start_next[i * 8 +: 8] = act_start[i * 8 +: 8];
        act_end_next[i * 8 +: 8]   = act_end[i * 8 +: 8];
        act_root_next[i * 8 +: 8]  = redirect(merge_q, union_large_q, union_small_q, act_root[i * 8 +: 8]);
      end
      if (act_fill && act_kept == i[2:0]) begin
        act_start_next[i * 8 +: 8] = fetch3_start;
        act_end_next[i * 8 +: 8]   = fetch3_end;
        act_root_next[i * 8 +: 8]  = fetched_root;
      end

      // Capture window: append the retiring run
      cap_start_next[i * 8 +: 8] = cap_start[i * 8 +: 8];
      cap_end_next[i * 8 +: 8]   = cap_end[i * 8 +: 8];
      cap_root_next[i * 8 +: 8]  = redirect(merge_q, union_large_q, union_small_q, cap_root[i * 8 +: 8]);
      if (capture && cap_count == i[2:0]) begin
        cap_start_next[i * 8 +: 8] = cur_start;
        cap_end_next[i * 8 +: 8]   = cur_end;
        cap_root_next[i * 8 +: 8]  = retire_root;
      end

      // Capture window with the retiring run, as it would move
      filled_start[i * 8 +: 8] = cap_start[i * 8 +: 8];
      filled_end[i * 8 +: 8]   = cap_end[i * 8 +: 8];
      filled_root[i * 8 +: 8]  = redirect(merge_q, union_large_q, union_small_q, cap_root[i * 8 +: 8]);
      if (capture_moved && cap_count == i[2:0]) begin
        filled_start[i * 8 +: 8] = cur_start;
        filled_end[i * 8 +: 8]   = cur_end;
        filled_root[i * 8 +: 8]  = retire_root;
      end
    end

    // Less the run that the new walk takes at once
    for (i = 0; i < WINDOW; i = i + 1) begin
      if (first_take && i < WINDOW - 1) begin
        moved_start[i * 8 +: 8] = filled_start[(i + 1) * 8 +: 8];
        moved_end[i * 8 +: 8]   = filled_end[(i + 1) * 8 +: 8];
        moved_root[i * 8 +: 8]  = filled_root[(i + 1) * 8 +: 8];
      end else begin
        moved_start[i * 8 +: 8] = filled_start[i * 8 +: 8];
        moved_end[i * 8 +: 8]   = filled_end[i * 8 +: 8];
        moved_root[i * 8 +: 8]  = filled_root[i * 8 +: 8];
      end
    end
  end

  always @* begin
    act_count_next     = act_kept + {2'b00, act_fill};
    act_remaining_next = take ? act_remaining - 8'd1 : act_remaining;
    act_fetch_next     = fetch ? act_fetch + 8'd1 : act_fetch;
    cap_count_next     = capture ? cap_count + 3'd1 : cap_count;
    if (take_token || (load_new && !next_line)) begin
      act_count_next     = 3'd0;
      act_remaining_next = 8'd0;
      act_fetch_next     = 8'd0;
      cap_count_next     = 3'd0;
    end else if (switch) begin
      act_count_next     = cap_kept + {2'b00, capture_moved};
      act_fetch_next     = {5'd0, cap_count} + {7'd0, capture_moved};
      if (written_grow && !first_take)
        act_remaining_next = line_written_more;
      else if (first_take && !written_grow)
        act_remaining_next = written_less;
      else
        act_remaining_next = line_written;
      cap_count_next     = 3'd0;
    end
  end

  // Whether one or several previous runs remain, from flags of the
  // registers, because the remaining count itself settles late
  wire remaining_three = act_remaining > 8'd2;
  wire written_none    = line_written == 8'd0;
  wire written_one     = line_written == 8'd1;
  wire written_two     = line_written == 8'd2;
  reg  act_any_next;
  reg  act_several_next;

  always @* begin
    act_any_next     = take ? act_several : act_any;
    act_several_next = take ? remaining_three : act_several;
    if (take_token || (load_new && !next_line)) begin
      act_any_next     = 1'b0;
      act_several_next = 1'b0;
    end else if (switch) begin
      if (written_grow && !first_take) begin
        act_any_next     = 1'b1;
        act_several_next = ~written_none;
      end else if (first_take && !written_grow) begin
        act_any_next     = ~written_none & ~written_one;
        act_several_next = ~written_none & ~written_one & ~written_two;
      end else begin
        act_any_next     = ~written_none;
        act_several_next = ~written_none & ~written_one;
      end
    end
  end

  // Windows
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_count     <= 3'd0;
      act_remaining <= 8'd0;
      act_any       <= 1'b0;
      act_several   <= 1'b0;
      act_fetch     <= 8'd0;
      cap_count     <= 3'd0;
    end else begin
      act_count     <= act_count_next;
      act_remaining <= act_remaining_next;
      act_any       <= act_any_next;
      act_several   <= act_several_next;
      act_fetch     <= act_fetch_next;
      cap_count     <= cap_count_next;
    end
  end

  // Window contents are qualified by their counts
  always @(posedge clk) begin
    if (switch) begin
      act_start <= moved_start;
      act_end   <= moved_end;
      act_root  <= moved_root;
    end else begin
      act_start <= act_start_next;
      act_end   <= act_end_next;
      act_root  <= act_root_next;
    end
    cap_start <= cap_start_next;
    cap_end   <= cap_end_next;
    cap_root  <= cap_root_next;
  end

  // Fetch pipeline
  // Reads in flight belong to the walk window, so a new walk or a token
  // cancels them.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
      fetch3_valid <= 1'b0;
      merge_q      <= 1'b0;
      merge_alias  <= 1'b0;
    end else begin
      fetch1_valid <= fetch & ~flush;
      fetch2_valid <= fetch1_valid & ~flush;
      fetch3_valid <= fetch2_valid & ~flush;
      merge_q      <= merge;
      merge_alias  <= merge;
    end
  end

  always @(posedge clk) begin
    fetch3_start  <= run_p1_rdata[7:0];
    fetch3_end    <= run_p1_rdata[15:8];
    fetch3_root   <= fetched_alias;
    union_small_q     <= union_small;
    union_large_q     <= union_large;
    union_small_alias <= union_small;
    union_large_alias <= union_large;
  end

  // Alias table
  // A union moves every label of the larger root to the smaller one, so the
  // table always names live roots. The table is updated a cycle after the
  // union to keep its 2,048 flops off the union path, and a lookup applies
  // that registered union itself. It has its own copy of the union registers
  // because its compares load them heavily. Entries are only read for labels
  // that the ping has given out, so they need no reset.
  reg       make_label_q;
  reg [7:0] new_label_q;
  integer   label;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      make_label_q <= 1'b0;
    else
      make_label_q <= make_label;
  end

  always @(posedge clk) begin
    new_label_q <= label_count[7:0];
    for (label = 0; label < 256; label = label + 1) begin
      if (make_label_q && new_label_q == label[7:0])
        alias_root[label * 8 +: 8] <= new_label_q;
      else if (merge_alias && alias_root[label * 8 +: 8] == union_large_alias)
        alias_root[label * 8 +: 8] <= union_small_alias;
    end
  end

  // Current run
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid     <= 1'b0;
      cur_start     <= 8'd0;
      cur_end       <= 8'd0;
      cur_reach     <= 9'd0;
      cur_back      <= 8'd0;
      cur_intensity <= 16'd0;
      cur_has_root  <= 1'b0;
      cur_root      <= 8'd0;
    end else if (load) begin
      cur_valid     <= 1'b1;
      cur_start     <= head_start;
      cur_end       <= head_end;
      cur_reach     <= {1'b0, head_end} + 9'd1;
      cur_back      <= head_back;
      cur_intensity <= head_intensity;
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
      if (load_new) begin
        walk_active  <= 1'b1;
        walk_line    <= head_line;
        line_written <= 8'd0;
      end else if (take_token) begin
        walk_active  <= 1'b0;
        line_written <= 8'd0;
      end else if (retire_keep) begin
        line_written <= line_written_more;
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

  // Beam sum of the current run
  // The sum s + ... + e is formed as (s + e) (e - s + 1) / 2 from the run's
  // registers instead of being carried through the run queue, which saves
  // 15 bits in each of its 128 entries. The product is even and at most
  // 65,280, so bits 15:1 hold the sum exactly.
  wire [8:0]  run_bound_sum = {1'b0, cur_start} + {1'b0, cur_end};
  wire [8:0]  run_length    = {1'b0, cur_end} - {1'b0, cur_start} + 9'd1;
  wire [17:0] run_twice     = run_bound_sum * run_length;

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
        label_beam_sum  <= run_twice[15:1];
      end
    end
  end

  // Ping figures
  // Halves alternate from ping to ping, a lost ping included. A token takes
  // the counts as they stand after this cycle's retirement.
  wire        count_drop      = label_drop | (drop_pop & ping_active & ~head_token);
  wire [8:0]  label_count_end = make_label ? label_count_more : label_count;
  wire [15:0] run_count_end   = retire_keep ? run_count_more : run_count;
  wire [15:0] drop_count_end  = count_drop ? drop_count_more : drop_count;
  wire        label_full_end  = label_full_seen | label_drop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_active     <= 1'b0;
      ping_half       <= 1'b0;
      ping_lost       <= 1'b0;
      label_count     <= 9'd0;
      run_count       <= 16'd0;
      drop_count      <= 16'd0;
      label_full_seen <= 1'b0;
    end else if (take_token) begin
      ping_active     <= 1'b1;
      ping_half       <= new_half;
      ping_lost       <= new_lost;
      label_count     <= 9'd0;
      run_count       <= 16'd0;
      drop_count      <= {15'd0, drop_pop};
      label_full_seen <= 1'b0;
    end else begin
      label_count     <= label_count_end;
      run_count       <= run_count_end;
      drop_count      <= drop_count_end;
      label_full_seen <= label_full_end;
    end
  end

  // Token pass-on
  // Taken tokens wait in their places in the queue and leave one a cycle,
  // the first in the cycle after the take, so that it follows the last
  // labeled run of its ping. A token ends the ping that the token before it
  // opened, and the oldest token of a take carries the counts of the ping
  // that the take ends. The drop total is summed on the way.
  assign token_counts = {label_count_end, run_count_end, drop_count_end, label_full_end};
  assign leave_pop    = leave_waiting;

  // The ping that the next token to leave ends
  reg        leave_active;
  reg [15:0] leave_number;
  wire [15:0] leave_number_more = leave_number + 16'd1;
  reg        leave_half;
  reg        leave_lost_held;
  wire       leave_opened = leave_active & ~leave_half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_active    <= 1'b0;
      leave_number    <= 16'd0;
      leave_half      <= 1'b0;
      leave_lost_held <= 1'b0;
    end else if (leave_pop) begin
      leave_active    <= 1'b1;
      leave_number    <= leave_follows ? leave_number_more : leave_ping;
      leave_half      <= leave_opened;
      leave_lost_held <= leave_lost;
    end
  end

  // Halves that tokens still to leave close
  // A take marks the half of each live ping that it ends: the live ping
  // itself, the first token's ping if a second follows, and the second
  // token's ping if a third follows. The mark stays until the token that
  // ends the ping leaves, so it covers its cycle of leaving too.
  wire [1:0] ending_live;
  wire       leave_closes = leave_pop & leave_active & ~leave_lost_held;
  wire [1:0] ending_left  = {leave_closes & leave_half, leave_closes & ~leave_half};

  assign ending_live[0] = (closes_now & ~ping_half) | (~token_one & ~lost1 & ~half1) |
                          (~token_one & ~token_two & ~lost2 & ~half2);
  assign ending_live[1] = (closes_now & ping_half) | (~token_one & ~lost1 & half1) |
                          (~token_one & ~token_two & ~lost2 & half2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      half_ending <= 2'b00;
    else
      half_ending <= (half_ending & ~ending_left) | (take_token ? ending_live : 2'b00);
  end

  wire [8:0]  leave_labels     = leave_first ? leave_counts[41:33] : 9'd0;
  wire [15:0] leave_runs       = leave_first ? leave_counts[32:17] : 16'd0;
  wire [15:0] leave_drop_count = leave_first ? leave_counts[16:1] : 16'd0;
  wire        leave_label_full = leave_first & leave_counts[0];
  wire [16:0] drops_total      = {1'b0, leave_drop_count} + {2'b00, leave_drops};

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
      token_valid <= leave_pop;
      if (leave_pop) begin
        token_end_active     <= leave_active;
        token_end_ping       <= leave_number;
        token_end_half       <= leave_half;
        token_end_lost       <= leave_lost_held;
        token_end_labels     <= leave_labels;
        token_end_runs       <= leave_runs;
        token_end_drops      <= drops_total[16] ? 16'hffff : drops_total[15:0];
        token_end_label_full <= leave_label_full;
        token_end_queue_drop <= (leave_drops != 15'd0);
      end
    end
  end

  // Error pulses
  // Each token that opened a lost ping pulses OVERRUN as it leaves, so a
  // take that loses many pings needs no count of them.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_label_full <= 1'b0;
      err_overrun    <= 1'b0;
    end else begin
      err_label_full <= label_drop;
      err_overrun    <= leave_pop & leave_lost;
    end
  end

endmodule
