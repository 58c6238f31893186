// End-of-ping close. When a token has left the slices, its half is flattened
// in LBL_EQ (one label per two cycles) while non-root records are merged into
// their roots in RGN, a summary of each region is written to ASSOC, and the
// regions are associated eight at a time with the previous ping and sent as
// three beats each after the summary beat. The live ping keeps LBL_EQ port 0
// and the RGN ports whenever it needs them, so the close uses RGN port 0 only
// and checks the slices' writes for the next three cycles before each access.
module wcd_ping_close (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         close_token_valid,
  input  wire         close_token_active,
  input  wire [15:0]  close_token_ping,
  input  wire         close_token_half,
  input  wire         close_token_lost,
  input  wire [8:0]   close_token_labels,
  input  wire [15:0]  close_token_runs,
  input  wire [15:0]  close_token_drops,
  input  wire         close_token_label_full,
  input  wire         close_token_queue_drop,
  input  wire [1:0]   close_token_busy,

  input  wire [2:0]   close_rgn_busy,
  output wire         close_rgn_en,
  output wire         close_rgn_we,
  output wire [8:0]   close_rgn_addr,
  output wire [127:0] close_rgn_wdata,
  input  wire [127:0] close_rgn_rdata,

  input  wire         eq_wr_en,
  input  wire [8:0]   eq_wr_addr,
  input  wire [8:0]   eq_wr_data,
  output wire [1:0]   half_busy,

  output wire         eq_p0_en,
  output wire         eq_p0_we,
  output wire [8:0]   eq_p0_addr,
  output wire [3:0]   eq_p0_wmask,
  output wire [31:0]  eq_p0_wdata,
  input  wire [31:0]  eq_p0_rdata,
  output wire         eq_p1_en,
  output wire [8:0]   eq_p1_addr,
  input  wire [31:0]  eq_p1_rdata,

  output wire         assoc_p0_en,
  output wire         assoc_p0_we,
  output wire [8:0]   assoc_p0_addr,
  output wire [3:0]   assoc_p0_wmask,
  output wire [31:0]  assoc_p0_wdata,
  input  wire [31:0]  assoc_p0_rdata,
  output wire         assoc_p1_en,
  output wire [8:0]   assoc_p1_addr,
  input  wire [31:0]  assoc_p1_rdata,

  output reg          region_valid,
  input  wire         region_ready,
  output reg  [63:0]  region_data,
  output reg          region_last,

  output wire         close_busy,
  output reg          ping_sent,
  output reg          err_region_stall
);

  localparam [1:0] PHASE_FLATTEN = 2'd0;
  localparam [1:0] PHASE_SUMMARY = 2'd1;
  localparam [1:0] PHASE_GROUPS  = 2'd2;

  localparam [1:0] COMPARE_IDLE  = 2'd0;
  localparam [1:0] COMPARE_READ  = 2'd1;
  localparam [1:0] COMPARE_DRAIN = 2'd2;
  localparam [1:0] COMPARE_READY = 2'd3;

  // Close queue

  reg         close_active;
  reg [1:0]   close_phase;
  reg         close_half;
  reg [15:0]  close_ping;
  reg [8:0]   close_labels;
  reg [15:0]  close_runs;
  reg [15:0]  close_drops;
  reg         close_label_full;
  reg         close_queue_drop;
  reg         close_linked;

  reg         wait_valid;
  reg         wait_half;
  reg [15:0]  wait_ping;
  reg [8:0]   wait_labels;
  reg [15:0]  wait_runs;
  reg [15:0]  wait_drops;
  reg         wait_label_full;
  reg         wait_queue_drop;
  reg         wait_linked;

  reg [3:0]   lost_run;
  reg [3:0]   wait_lost;
  reg [3:0]   lost_count;

  reg         prev_valid;
  reg         prev_half;
  reg [8:0]   prev_count;

  reg [8:0]   region_count;

  wire token_close = close_token_valid & close_token_active & ~close_token_lost;
  wire token_lost  = close_token_valid & close_token_active & close_token_lost;
  wire close_start = ~close_active & wait_valid;
  wire close_done  = region_valid & region_ready & region_last;

  wire summary_finished;
  wire flatten_finished;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid      <= 1'b0;
      wait_half       <= 1'b0;
      wait_ping       <= 16'd0;
      wait_labels     <= 9'd0;
      wait_runs       <= 16'd0;
      wait_drops      <= 16'd0;
      wait_label_full <= 1'b0;
      wait_queue_drop <= 1'b0;
      wait_linked     <= 1'b0;
      wait_lost       <= 4'd0;
      lost_run        <= 4'd0;
    end else begin
      // The overrun rule leaves room for one waiting ping at most.
      if (token_close & (~wait_valid | close_start)) begin
        wait_valid      <= 1'b1;
        wait_half       <= close_token_half;
        wait_ping       <= close_token_ping;
        wait_labels     <= close_token_labels;
        wait_runs       <= close_token_runs;
        wait_drops      <= close_token_drops;
        wait_label_full <= close_token_label_full;
        wait_queue_drop <= close_token_queue_drop;
        wait_linked     <= (lost_run == 4'd0);
        wait_lost       <= lost_run;
      end else if (close_start) begin
        wait_valid <= 1'b0;
      end

      // Lost pings right before the next ping that closes
      if (token_lost & (lost_run != 4'hf))
        lost_run <= lost_run + 4'd1;
      else if (token_close)
        lost_run <= 4'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_active     <= 1'b0;
      close_phase      <= PHASE_FLATTEN;
      close_half       <= 1'b0;
      close_ping       <= 16'd0;
      close_labels     <= 9'd0;
      close_runs       <= 16'd0;
      close_drops      <= 16'd0;
      close_label_full <= 1'b0;
      close_queue_drop <= 1'b0;
      close_linked     <= 1'b0;
    end else if (close_start) begin
      close_active     <= 1'b1;
      close_phase      <= PHASE_FLATTEN;
      close_half       <= wait_half;
      close_ping       <= wait_ping;
      close_labels     <= wait_labels;
      close_runs       <= wait_runs;
      close_drops      <= wait_drops;
      close_label_full <= wait_label_full;
      close_queue_drop <= wait_queue_drop;
      close_linked     <= wait_linked;
    end else begin
      if (close_done)
        close_active <= 1'b0;
      if (flatten_finished)
        close_phase <= PHASE_SUMMARY;
      else if (summary_finished)
        close_phase <= PHASE_GROUPS;
    end
  end

  // Previous closed ping
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
      prev_half  <= 1'b0;
      prev_count <= 9'd0;
    end else if (close_done) begin
      prev_valid <= 1'b1;
      prev_half  <= close_half;
      prev_count <= region_count;
    end
  end

  wire associate = close_linked & prev_valid & (prev_count != 9'd0);

  wire [1:0] close_half_busy = {close_active & close_half, close_active & ~close_half};
  wire [1:0] wait_half_busy  = {wait_valid & wait_half, wait_valid & ~wait_half};

  assign half_busy  = close_token_busy | close_half_busy | wait_half_busy;
  assign close_busy = close_active | wait_valid | (|close_token_busy);

  // Flatten

  // A label is launched with a read of its parent. Three cycles later a
  // non-root reads its parent's entry, which is already flattened, and two
  // cycles after that the root is known. The roots of the last two labels
  // come from registers, because their write-backs may not be done yet. A
  // label is launched only while no write-back waits, so older ones are in
  // the macro by then.
  wire flatten_on = close_active & (close_phase == PHASE_FLATTEN);

  reg [8:0]  flatten_next;

  reg        flat_a_valid;
  reg [7:0]  flat_a_label;
  reg        flat_b_valid;
  reg [7:0]  flat_b_label;
  reg        flat_c_valid;
  reg [7:0]  flat_c_label;
  reg [7:0]  flat_c_parent;
  reg        flat_c_root;
  reg        flat_d_valid;
  reg [7:0]  flat_d_label;
  reg [7:0]  flat_d_parent;
  reg        flat_d_root;
  reg        flat_e_valid;
  reg [7:0]  flat_e_label;
  reg [7:0]  flat_e_parent;
  reg        flat_e_root;

  reg [7:0]  recent_root1;
  reg [7:0]  recent_root2;

  reg [2:0]  eq_write_count;
  reg [2:0]  merge_count;

  wire       parent_read = flat_c_valid & ~flat_c_root;
  wire       launch      = flatten_on & (flatten_next != close_labels) & ~flat_a_valid &
                           ~parent_read & (eq_write_count == 3'd0) & (merge_count <= 3'd1);

  wire [7:0] flat_distance = flat_e_label - flat_e_parent;
  wire [7:0] flat_root     = flat_e_root              ? flat_e_label :
                             (flat_distance == 8'd1)  ? recent_root1 :
                             (flat_distance == 8'd2)  ? recent_root2 :
                             eq_p1_rdata[7:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flatten_next <= 9'd0;
      flat_a_valid <= 1'b0;
      flat_b_valid <= 1'b0;
      flat_c_valid <= 1'b0;
      flat_d_valid <= 1'b0;
      flat_e_valid <= 1'b0;
      region_count <= 9'd0;
    end else begin
      if (close_start)
        flatten_next <= 9'd0;
      else if (launch)
        flatten_next <= flatten_next + 9'd1;

      flat_a_valid <= launch;
      flat_b_valid <= flat_a_valid;
      flat_c_valid <= flat_b_valid;
      flat_d_valid <= flat_c_valid;
      flat_e_valid <= flat_d_valid;

      if (close_start)
        region_count <= 9'd0;
      else if (flat_e_valid & flat_e_root)
        region_count <= region_count + 9'd1;
    end
  end

  always @(posedge clk) begin
    flat_a_label  <= flatten_next[7:0];
    flat_b_label  <= flat_a_label;
    flat_c_label  <= flat_b_label;
    flat_c_parent <= eq_p1_rdata[7:0];
    flat_c_root   <= (eq_p1_rdata[7:0] == flat_b_label);
    flat_d_label  <= flat_c_label;
    flat_d_parent <= flat_c_parent;
    flat_d_root   <= flat_c_root;
    flat_e_label  <= flat_d_label;
    flat_e_parent <= flat_d_parent;
    flat_e_root   <= flat_d_root;

    if (flat_e_valid) begin
      recent_root1 <= flat_root;
      recent_root2 <= recent_root1;
    end
  end

  // Write-backs to LBL_EQ
  // A root writes its label into byte 2 of entry k for region k, and a
  // non-root writes its root into its parent field. A write goes straight to
  // the macro when the queue is empty, and is queued when the labeler writes
  // in that cycle or when it hits the entry being read, because the macro
  // does not define that read.
  reg [16:0] eq_write_entry [0:3];
  reg [1:0]  eq_write_head;
  reg [1:0]  eq_write_tail;

  wire [16:0] eq_write_new    = flat_e_root ? {1'b1, region_count[7:0], flat_e_label} :
                                              {1'b0, flat_e_label, flat_root};
  wire        eq_write_queued = (eq_write_count != 3'd0);
  wire [16:0] eq_write_first  = eq_write_queued ? eq_write_entry[eq_write_head] : eq_write_new;
  wire        eq_write_upper  = eq_write_first[16];
  wire [7:0]  eq_write_index  = eq_write_first[15:8];
  wire [7:0]  eq_write_value  = eq_write_first[7:0];
  wire        eq_write_clash  = parent_read & (eq_write_index == flat_c_parent);
  wire        eq_write_ready  = (eq_write_queued | flat_e_valid) & ~eq_wr_en & ~eq_write_clash;
  wire        eq_write_pop    = eq_write_ready & eq_write_queued;
  wire        eq_write_push   = flat_e_valid & (eq_write_queued | ~eq_write_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_write_head  <= 2'd0;
      eq_write_tail  <= 2'd0;
      eq_write_count <= 3'd0;
    end else begin
      if (eq_write_push)
        eq_write_tail <= eq_write_tail + 2'd1;
      if (eq_write_pop)
        eq_write_head <= eq_write_head + 2'd1;
      eq_write_count <= eq_write_count + {2'd0, eq_write_push} - {2'd0, eq_write_pop};
    end
  end

  always @(posedge clk) begin
    if (eq_write_push)
      eq_write_entry[eq_write_tail] <= eq_write_new;
  end

  assign eq_p0_en    = eq_wr_en | eq_write_ready;
  assign eq_p0_we    = 1'b1;
  assign eq_p0_addr  = eq_wr_en ? eq_wr_addr : {close_half, eq_write_index};
  assign eq_p0_wmask = (~eq_wr_en & eq_write_upper) ? 4'b0100 : 4'b0011;
  assign eq_p0_wdata = eq_wr_en       ? {23'd0, eq_wr_data} :
                       eq_write_upper ? {8'd0, eq_write_value, 16'd0} :
                                        {23'd0, close_half, eq_write_value};

  // Merge

  reg [15:0] merge_entry [0:3];
  reg [1:0]  merge_head;
  reg [1:0]  merge_tail;

  wire [15:0] merge_first = merge_entry[merge_head];
  wire        merge_push  = flat_e_valid & ~flat_e_root;

  // Each merge takes a frame of three port 0 cycles, started only when the
  // slices write in none of them: the write of the last result, the read of
  // the label's record and the read of its root's record. The label record
  // is kept, the root record stays in the wrapper register, and the sum is
  // formed in the next frame. Only the result just before can be missing
  // from the root record read, and it is taken from its register.
  reg [1:0]   frame_step;
  reg         merge_x_valid;
  reg [7:0]   merge_x_label;
  reg [7:0]   merge_x_root;
  reg         merge_y_valid;
  reg [7:0]   merge_y_root;
  reg [127:0] merge_left;
  reg [26:0]  merge_moment;
  reg         merge_moment_full;
  reg         result_valid;
  reg         result_dirty;
  reg [7:0]   result_root;
  reg [127:0] result_word;

  wire merge_work  = (merge_count != 3'd0) | merge_x_valid | merge_y_valid | result_dirty;
  wire frame_start = flatten_on & ((frame_step == 2'd0) | (frame_step == 2'd3)) &
                     (close_rgn_busy == 3'b000) & merge_work;
  wire merge_pop   = frame_start & (merge_count != 3'd0);

  wire merge_write     = frame_start & result_dirty;
  wire merge_read_left = (frame_step == 2'd1) & merge_x_valid;
  wire merge_read_root = (frame_step == 2'd2) & merge_x_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_head    <= 2'd0;
      merge_tail    <= 2'd0;
      merge_count   <= 3'd0;
      frame_step    <= 2'd0;
      merge_x_valid <= 1'b0;
      merge_y_valid <= 1'b0;
      result_valid  <= 1'b0;
      result_dirty  <= 1'b0;
    end else begin
      if (merge_push)
        merge_tail <= merge_tail + 2'd1;
      if (merge_pop)
        merge_head <= merge_head + 2'd1;
      merge_count <= merge_count + {2'd0, merge_push} - {2'd0, merge_pop};

      if (frame_start)
        frame_step <= 2'd1;
      else if (frame_step != 2'd0)
        frame_step <= frame_step + 2'd1;

      if (frame_start)
        merge_x_valid <= (merge_count != 3'd0);
      else if (frame_step == 2'd3)
        merge_x_valid <= 1'b0;

      if (frame_step == 2'd3)
        merge_y_valid <= merge_x_valid;

      // A result of the last ping is in the other half and never forwarded.
      if (close_start)
        result_valid <= 1'b0;
      else if ((frame_step == 2'd2) & merge_y_valid)
        result_valid <= 1'b1;

      if ((frame_step == 2'd2) & merge_y_valid)
        result_dirty <= 1'b1;
      else if (merge_write)
        result_dirty <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (merge_push)
      merge_entry[merge_tail] <= {flat_e_label, flat_root};
  end

  always @(posedge clk) begin
    if (frame_start) begin
      merge_x_label <= merge_first[15:8];
      merge_x_root  <= merge_first[7:0];
    end
    if (frame_step == 2'd3) begin
      merge_y_root <= merge_x_root;
      merge_left   <= close_rgn_rdata;
    end
  end

  // Re-based range moment of the label
  wire [8:0]  left_first  = merge_left[127:119];
  wire [8:0]  root_first  = close_rgn_rdata[127:119];
  wire [8:0]  first_gap   = left_first - root_first;
  wire [25:0] gap_moment  = merge_left[16:0] * first_gap;

  always @(posedge clk) begin
    if (frame_step == 2'd1) begin
      merge_moment      <= {1'b0, gap_moment} + {5'd0, merge_left[117:96]};
      merge_moment_full <= merge_left[118];
    end
  end

  // Sum of label and root
  wire [127:0] root_word = (result_valid & (result_root == merge_y_root)) ? result_word :
                                                                            close_rgn_rdata;

  wire [16:0] sum_area      = root_word[16:0] + merge_left[16:0];
  wire [8:0]  sum_line_last = (merge_left[25:17] > root_word[25:17]) ? merge_left[25:17] :
                                                                       root_word[25:17];
  wire [23:0] sum_intensity = {1'b0, root_word[54:32]} + {1'b0, merge_left[54:32]};
  wire        intensity_full = root_word[55] | merge_left[55] | sum_intensity[23];
  wire [7:0]  sum_beam_min  = (merge_left[63:56] < root_word[63:56]) ? merge_left[63:56] :
                                                                       root_word[63:56];
  wire [23:0] sum_beam      = {1'b0, root_word[86:64]} + {1'b0, merge_left[86:64]};
  wire        beam_full     = root_word[87] | merge_left[87] | sum_beam[23];
  wire [7:0]  sum_beam_max  = (merge_left[95:88] > root_word[95:88]) ? merge_left[95:88] :
                                                                       root_word[95:88];
  wire [27:0] sum_range     = {6'd0, root_word[117:96]} + {1'b0, merge_moment};
  wire        range_full    = root_word[118] | merge_moment_full | (sum_range[27:22] != 6'd0);

  wire [127:0] merged_word = {
    root_word[127:119], range_full, range_full ? 22'h3fffff : sum_range[21:0],
    sum_beam_max, beam_full, beam_full ? 23'h7fffff : sum_beam[22:0],
    sum_beam_min, intensity_full, intensity_full ? 23'h7fffff : sum_intensity[22:0],
    6'd0, sum_line_last, sum_area
  };

  always @(posedge clk) begin
    if ((frame_step == 2'd2) & merge_y_valid) begin
      result_root <= merge_y_root;
      result_word <= merged_word;
    end
  end

  wire flatten_idle = (flatten_next == close_labels) & (eq_write_count == 3'd0) &
                      ~flat_a_valid & ~flat_b_valid & ~flat_c_valid & ~flat_d_valid & ~flat_e_valid;
  wire merge_idle   = ~merge_work & (frame_step == 2'd0);

  assign flatten_finished = flatten_on & flatten_idle & merge_idle;

  // Region fetch: root label from LBL_EQ, then the record from RGN

  wire fetch_on = close_active & (close_phase != PHASE_FLATTEN);

  reg [8:0]  fetch_label_next;
  reg        fetch_label1;
  reg        fetch_label2;
  reg [7:0]  root_entry [0:3];
  reg [1:0]  root_head;
  reg [1:0]  root_tail;
  reg [2:0]  root_queued;

  reg [8:0]  fetch_record_next;
  reg        record1_valid;
  reg [7:0]  record1_region;
  reg        record1_last;
  reg        record1_found;
  reg [7:0]  record1_index;
  reg        record2_valid;
  reg [7:0]  record2_region;
  reg        record2_last;
  reg        record2_found;
  reg [7:0]  record2_index;

  reg        send_valid;
  reg [5:0]  send_group;
  reg [7:0]  send_found;
  reg [63:0] send_index;

  reg [1:0]  buffer_count;

  wire [2:0] label_load   = root_queued + {2'd0, fetch_label1} + {2'd0, fetch_label2};
  wire       label_issue  = fetch_on & (fetch_label_next != region_count) & (label_load < 3'd4);
  wire [2:0] record_load  = {1'b0, buffer_count} + {2'd0, record1_valid} + {2'd0, record2_valid};
  wire       group_ready  = send_valid & (fetch_record_next[8:3] == send_group) &
                            (record_load < 3'd2);
  wire       record_issue = fetch_on & (root_queued != 3'd0) & ~close_rgn_busy[0] &
                            ((close_phase == PHASE_SUMMARY) | group_ready);
  wire [8:0] record_after = fetch_record_next + 9'd1;
  wire       record_last  = (record_after == region_count);
  wire       group_end    = (fetch_record_next[2:0] == 3'd7) | record_last;
  wire       send_release = record_issue & (close_phase == PHASE_GROUPS) & group_end;

  wire [7:0] record_label = root_entry[root_head];
  wire [2:0] record_lane  = fetch_record_next[2:0];

  assign summary_finished = (close_phase == PHASE_SUMMARY) & close_active &
                        (fetch_record_next == region_count) & ~record1_valid & ~record2_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_label_next  <= 9'd0;
      fetch_label1      <= 1'b0;
      fetch_label2      <= 1'b0;
      root_head         <= 2'd0;
      root_tail         <= 2'd0;
      root_queued        <= 3'd0;
      fetch_record_next <= 9'd0;
      record1_valid     <= 1'b0;
      record2_valid     <= 1'b0;
    end else begin
      if (close_start | summary_finished)
        fetch_label_next <= 9'd0;
      else if (label_issue)
        fetch_label_next <= fetch_label_next + 9'd1;

      fetch_label1 <= label_issue;
      fetch_label2 <= fetch_label1;

      if (fetch_label2)
        root_tail <= root_tail + 2'd1;
      if (record_issue)
        root_head <= root_head + 2'd1;
      root_queued <= root_queued + {2'd0, fetch_label2} - {2'd0, record_issue};

      if (close_start | summary_finished)
        fetch_record_next <= 9'd0;
      else if (record_issue)
        fetch_record_next <= record_after;

      record1_valid <= record_issue;
      record2_valid <= record1_valid;
    end
  end

  always @(posedge clk) begin
    if (fetch_label2)
      root_entry[root_tail] <= eq_p1_rdata[23:16];
  end

  always @(posedge clk) begin
    record1_region <= fetch_record_next[7:0];
    record1_last   <= record_last;
    record1_found  <= send_found[record_lane];
    record1_index  <= send_index[8*record_lane +: 8];
    record2_region <= record1_region;
    record2_last   <= record1_last;
    record2_found  <= record1_found;
    record2_index  <= record1_index;
  end

  // LBL_EQ read port: flatten, then region fetch
  assign eq_p1_en   = launch | parent_read | label_issue;
  assign eq_p1_addr = parent_read ? {close_half, flat_c_parent} :
                      launch      ? {close_half, flatten_next[7:0]} :
                                    {close_half, fetch_label_next[7:0]};

  // RGN port 0 of the close
  assign close_rgn_en    = merge_write | merge_read_left | merge_read_root | record_issue;
  assign close_rgn_we    = merge_write;
  assign close_rgn_addr  = merge_write     ? {close_half, result_root}   :
                           merge_read_left ? {close_half, merge_x_label} :
                           merge_read_root ? {close_half, merge_x_root}  :
                                             {close_half, record_label};
  assign close_rgn_wdata = result_word;

  // Summaries and association

  // Summary word: beam_min, beam_max, line_first / 2, line_last / 2
  wire        summary_write = (close_phase == PHASE_SUMMARY) & record2_valid;
  wire [31:0] summary_word  = {close_rgn_rdata[25:18], close_rgn_rdata[127:120],
                               close_rgn_rdata[95:88], close_rgn_rdata[63:56]};

  reg [1:0]  compare_state;
  reg [5:0]  compare_group;
  reg [7:0]  compare_step;
  reg        compare1_valid;
  reg [7:0]  compare1_step;
  reg        compare2_valid;
  reg [7:0]  compare2_step;
  wire [7:0]  compare_found;
  wire [63:0] compare_index;

  // Four reads load the eight summaries, then one read a pair of the
  // previous ping's summaries.
  wire [7:0] prev_pairs     = prev_count[8:1] + {7'd0, prev_count[0]};
  wire [7:0] compare_last   = prev_pairs + 8'd3;
  wire       group_left     = ({compare_group, 3'b000} < region_count);
  wire       compare_begin  = (close_phase == PHASE_GROUPS) & close_active &
                              (compare_state == COMPARE_IDLE) & group_left;
  wire       compare_issue  = (compare_state == COMPARE_READ);
  wire       compare_handoff = (compare_state == COMPARE_READY) & ~send_valid;
  wire [7:0] pair_step      = compare_step - 8'd4;
  wire [7:0] pair_done      = compare2_step - 8'd4;
  wire       pair_second    = ({pair_done, 1'b1} < prev_count);
  wire       compare_load   = compare2_valid & (compare2_step < 8'd4);
  wire       compare_pair   = compare2_valid & (compare2_step >= 8'd4);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_state  <= COMPARE_IDLE;
      compare_group  <= 6'd0;
      compare_step   <= 8'd0;
      compare1_valid <= 1'b0;
      compare2_valid <= 1'b0;
      send_valid     <= 1'b0;
      send_group     <= 6'd0;
    end else begin
      case (compare_state)
        COMPARE_IDLE: begin
          if (compare_begin)
            compare_state <= associate ? COMPARE_READ : COMPARE_READY;
          compare_step <= 8'd0;
        end
        COMPARE_READ: begin
          compare_step <= compare_step + 8'd1;
          if (compare_step == compare_last)
            compare_state <= COMPARE_DRAIN;
        end
        COMPARE_DRAIN: begin
          if (~compare1_valid & ~compare2_valid)
            compare_state <= COMPARE_READY;
        end
        default: begin
          if (~send_valid)
            compare_state <= COMPARE_IDLE;
        end
      endcase

      if (close_start)
        compare_group <= 6'd0;
      else if (compare_handoff)
        compare_group <= compare_group + 6'd1;

      compare1_valid <= compare_issue;
      compare2_valid <= compare1_valid;

      if (close_start)
        send_valid <= 1'b0;
      else if (compare_handoff)
        send_valid <= 1'b1;
      else if (send_release)
        send_valid <= 1'b0;

      if (compare_handoff)
        send_group <= compare_group;
    end
  end

  always @(posedge clk) begin
    compare1_step <= compare_step;
    compare2_step <= compare1_step;
    if (compare_handoff) begin
      send_found <= compare_found;
      send_index <= compare_index;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      localparam integer SLOT = lane / 2;

      reg  [31:0] mine;
      reg         found;
      reg  [7:0]  index;
      wire [31:0] other0 = assoc_p0_rdata;
      wire [31:0] other1 = assoc_p1_rdata;

      wire hit0 = (mine[7:0] <= other0[15:8]) & (other0[7:0] <= mine[15:8]) &
                  (mine[23:16] <= other0[31:24]) & (other0[23:16] <= mine[31:24]);
      wire hit1 = (mine[7:0] <= other1[15:8]) & (other1[7:0] <= mine[15:8]) &
                  (mine[23:16] <= other1[31:24]) & (other1[23:16] <= mine[31:24]) &
                  pair_second;

      always @(posedge clk) begin
        if (compare_load & (compare2_step[1:0] == SLOT[1:0]))
          mine <= (lane % 2 == 0) ? assoc_p0_rdata : assoc_p1_rdata;

        if (compare_begin) begin
          found <= 1'b0;
          index <= 8'd0;
        end else if (compare_pair & ~found & (hit0 | hit1)) begin
          found <= 1'b1;
          index <= {pair_done[6:0], ~hit0};
        end
      end

      assign compare_found[lane]        = found;
      assign compare_index[8*lane +: 8] = index;
    end
  endgenerate

  assign assoc_p0_en    = summary_write | compare_issue;
  assign assoc_p0_we    = summary_write;
  assign assoc_p0_addr  = summary_write             ? {close_half, record2_region} :
                          (compare_step < 8'd4)     ? {close_half, compare_group[4:0], compare_step[1:0], 1'b0} :
                                                      {prev_half, pair_step[6:0], 1'b0};
  assign assoc_p0_wmask = 4'hf;
  assign assoc_p0_wdata = summary_word;
  assign assoc_p1_en    = compare_issue;
  assign assoc_p1_addr  = (compare_step < 8'd4) ? {close_half, compare_group[4:0], compare_step[1:0], 1'b1} :
                                                  {prev_half, pair_step[6:0], 1'b1};

  // Record buffer and region stream

  // Entry: last, found, associated region, region, record
  reg [145:0] buffer_entry [0:1];
  reg         buffer_head;
  reg         buffer_tail;
  reg [1:0]   beat_select;
  reg         summary_pending;

  wire         buffer_push  = (close_phase == PHASE_GROUPS) & record2_valid;
  wire [145:0] buffer_first = buffer_entry[buffer_head];
  wire         beat_free    = ~region_valid | region_ready;
  wire         region_beat  = beat_free & ~summary_pending & (buffer_count != 2'd0);
  wire         summary_beat = beat_free & summary_pending;
  wire         buffer_pop   = region_beat & (beat_select == 2'd2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head     <= 1'b0;
      buffer_tail     <= 1'b0;
      buffer_count    <= 2'd0;
      beat_select     <= 2'd0;
      summary_pending <= 1'b0;
    end else begin
      if (buffer_push)
        buffer_tail <= ~buffer_tail;
      if (buffer_pop)
        buffer_head <= ~buffer_head;
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};

      if (buffer_pop)
        beat_select <= 2'd0;
      else if (region_beat)
        beat_select <= beat_select + 2'd1;

      if (flatten_finished)
        summary_pending <= 1'b1;
      else if (summary_beat)
        summary_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (buffer_push)
      buffer_entry[buffer_tail] <= {record2_last, record2_found, record2_index, record2_region,
                                    close_rgn_rdata};
  end

  wire [63:0] summary_data = {close_drops, close_runs, lost_count, 1'b0, close_queue_drop,
                              close_label_full, region_count, close_ping};
  wire [63:0] first_beat   = {16'd0, close_ping, 15'd0, buffer_first[144], buffer_first[143:136],
                              buffer_first[135:128]};
  wire [63:0] region_word  = (beat_select == 2'd0) ? first_beat :
                             (beat_select == 2'd1) ? buffer_first[63:0] :
                                                     buffer_first[127:64];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_valid <= 1'b0;
      region_data  <= 64'd0;
      region_last  <= 1'b0;
    end else if (beat_free) begin
      region_valid <= summary_pending | (buffer_count != 2'd0);
      if (summary_pending) begin
        region_data <= summary_data;
        region_last <= (region_count == 9'd0);
      end else if (buffer_count != 2'd0) begin
        region_data <= region_word;
        region_last <= buffer_first[145] & (beat_select == 2'd2);
      end
    end
  end

  // Lost pings of the closing ping
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lost_count <= 4'd0;
    else if (close_start)
      lost_count <= wait_lost;
  end

  // Stream status
  reg [9:0] stall_count;
  reg       stall_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count      <= 10'd0;
      stall_seen       <= 1'b0;
      err_region_stall <= 1'b0;
      ping_sent        <= 1'b0;
    end else begin
      ping_sent        <= close_done;
      err_region_stall <= region_valid & ~region_ready & (stall_count == 10'h3ff) & ~stall_seen;
      if (region_valid & ~region_ready) begin
        if (stall_count == 10'h3ff)
          stall_seen <= 1'b1;
        else
          stall_count <= stall_count + 10'd1;
      end else begin
        stall_count <= 10'd0;
        stall_seen  <= 1'b0;
      end
    end
  end

endmodule
