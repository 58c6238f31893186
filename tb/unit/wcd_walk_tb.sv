// Run queue and labeler on a stimulus file, with a trace of every read and retirement
module wcd_walk_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #5 clk = ~clk;

  reg  [3:0]  run_valid;
  reg  [41:0] run_entry [0:3];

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

  wire        run_p0_en;
  wire        run_p0_we;
  wire [7:0]  run_p0_addr;
  wire [3:0]  run_p0_wmask;
  wire [31:0] run_p0_wdata;
  wire [31:0] run_p0_rdata;
  wire        run_p1_en;
  wire [7:0]  run_p1_addr;
  wire [31:0] run_p1_rdata;

  wire        eq_wr_en;
  wire [8:0]  eq_wr_addr;
  wire [8:0]  eq_wr_data;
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
    .half_busy            (2'b00),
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

  // Stimulus words: cycle in bits 63:32, kind in 31:30 (0 run, 1 token,
  // 3 end), line in 29:21, start in 15:8 and end in 7:0, or the ping number
  // in 15:0 for a token
  localparam MAX_WORDS = 200000;
  reg [63:0] stimulus [0:MAX_WORDS - 1];
  string     stimulus_file;
  string     trace_file;
  integer    trace;
  integer    word;
  integer    cycle;
  integer    lane;

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file))
      $fatal(1, "walk bench needs +stim= and +trace=");
    for (word = 0; word < MAX_WORDS; word = word + 1)
      stimulus[word] = {32'hffffffff, 2'd3, 30'd0};
    $readmemh(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_file);
    run_valid = 4'd0;
    for (lane = 0; lane < 4; lane = lane + 1)
      run_entry[lane] = 42'd0;
    word = 0;
    cycle = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // Tokens of a take, from the queue's due places and a token that joins
  // one in the same cycle, with their lost bits from bit 0, where every
  // token after the second is lost
  function automatic int taken_total();
    int total;
    total = u_queue.join_due;
    for (int slot = 0; slot < 4; slot++)
      if (u_queue.slot_due[slot])
        total += u_queue.token_held_count[slot];
    return total;
  endfunction

  function automatic logic [255:0] taken_lost(int total);
    return ((256'd1 << total) - 256'd1) & {{254{1'b1}}, token_lost[1] & (total > 1), token_lost[0]};
  endfunction

  // Stimulus of cycle n, then the trace of cycle n
  // A token that joins a due place is taken in its own cycle, so decisions
  // are sampled once the cycle's stimulus has settled. A read names the
  // previous line and the start of the run read, a retirement the line and
  // start of the current run. A take gives the number of tokens taken and
  // their lost bits, each token leaving gives its own ping, whether it was
  // the oldest of its take and its lost bit, and a token's pass-on gives the
  // ping that it ends, with that ping's lost flag, runs and drops.
  always @(negedge clk) begin
    if (rst_n) begin
      bit ended;
      run_valid = 4'd0;
      lane = 0;
      while (stimulus[word][31:30] != 2'd3 && stimulus[word][63:32] == cycle) begin
        if (lane == 4)
          $fatal(1, "more than four entries in cycle %0d", cycle);
        run_valid[lane] = 1'b1;
        if (stimulus[word][31:30] == 2'd1)
          run_entry[lane] = {1'b1, 25'd0, stimulus[word][15:0]};
        else
          run_entry[lane] = {1'b0, stimulus[word][29:21], stimulus[word][15:8], stimulus[word][7:0], 16'd100};
        lane = lane + 1;
        word = word + 1;
      end
      ended = stimulus[word][31:30] == 2'd3 && cycle >= stimulus[word][63:32];
      #1;

      if (u_labeler.take)
        $fwrite(trace, "R %0d %0d %0d\n", cycle, u_labeler.walk_line - 9'd1, u_labeler.prev_start);
      if (u_labeler.first_consume)
        $fwrite(trace, "R %0d %0d %0d\n", cycle, u_labeler.head_line - 9'd1, u_labeler.first_start);
      if (u_labeler.retire)
        $fwrite(trace, "T %0d %0d %0d\n", cycle, u_labeler.walk_line, u_labeler.cur_start);
      if (err_run_drop)
        $fwrite(trace, "D %0d %0d\n", cycle - 1, err_run_drop_count);
      if (token_pop)
        $fwrite(trace, "K %0d %0d %0d\n", cycle, taken_total(), taken_lost(taken_total()));
      if (leave_pop)
        $fwrite(trace, "L %0d %0d %0d %0d\n", cycle, leave_follows ? u_labeler.leave_number + 16'd1 : leave_ping, leave_first,
                leave_lost);
      if (err_overrun)
        $fwrite(trace, "O %0d\n", cycle);
      if (token_valid && token_end_active)
        $fwrite(trace, "P %0d %0d %0d %0d %0d\n", cycle, token_end_ping, token_end_lost, token_end_runs, token_end_drops);

      if (ended) begin
        $fwrite(trace, "E %0d\n", cycle);
        $fclose(trace);
        $finish;
      end
      cycle = cycle + 1;
    end
  end

endmodule
