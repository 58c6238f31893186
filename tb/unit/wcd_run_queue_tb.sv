// Unit testbench of the run queue against a reference queue
module wcd_run_queue_tb;

  localparam ENTRIES   = 136;
  localparam ROWS      = 34;
  localparam RUN_LIMIT = 132;
  localparam LAPS      = 12;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #5 clk = ~clk;

  reg  [3:0]  run_valid;
  reg  [41:0] run_entry [0:3];
  reg         queue_pop;
  wire        queue_valid;
  wire [41:0] queue_entry;
  wire        queue_next_valid;
  wire [41:0] queue_next_entry;
  wire        err_run_drop;
  wire [2:0]  err_run_drop_count;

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

  // Reference
  logic [41:0] model [$];
  int          model_drops;
  int          last_drops;
  int          failures;
  int          seed;
  int          cycle;
  int          total_drops;
  int          total_tokens;
  int          peak;
  int          refused_tokens;
  int          head_late;
  int          next_late;

  // Ring positions, counted by the reference
  int          written;
  int          popped;
  bit          wrap_seen [0:3][1:4];

  function automatic int random_below(int limit);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7fffff) % limit;
  endfunction

  function automatic logic [41:0] random_run();
    return {1'b0, 9'(random_below(511)), 8'(random_below(256)), 8'(random_below(256)), 16'(random_below(65536))};
  endfunction

  function automatic logic [41:0] random_token();
    return {1'b1, 10'd0, 15'(random_below(32768)), 16'(random_below(65536))};
  endfunction

  // Phases
  localparam PHASE_RANDOM = 0;
  localparam PHASE_LAPS   = 1;
  localparam PHASE_LIMITS = 2;
  int phase;
  int fill_percent;
  int pop_percent;
  int lap_level;
  int laps_start;
  int limit_step;
  int limit_applied;
  bit limits_done;

  // Limit steps: entries found, runs or token offered, pop, entries left
  typedef struct {
    int    found;
    int    runs;
    bit    token;
    bit    pop;
    int    left;
    string name;
  } limit_step_t;
  limit_step_t limit_plan [$];

  // Events the limit steps must hit, counted by the reference
  int run_taken_below_limit_pop;
  int run_dropped_at_limit_pop;
  int token_taken_last;
  int token_refused_full;

  // Stimulus for the next edge
  int  next_runs;
  bit  next_token;
  bit  next_pop;

  task automatic plan_random(int occupancy);
    if (cycle % 3000 == 1) begin
      fill_percent = 20 + random_below(80);
      pop_percent = random_below(100);
    end
    next_pop = (random_below(100) < pop_percent);
    next_runs = 0;
    next_token = 1'b0;
    if (random_below(100) < fill_percent) begin
      if (random_below(40) == 0)
        next_token = 1'b1;
      else
        next_runs = 1 + random_below(4);
    end
  endtask

  // The fill wanders well below the limits, so every write is taken and
  // the ring turns over many times.
  task automatic plan_laps(int occupancy);
    if (cycle % 400 == 0)
      lap_level = 8 + random_below(120);
    next_pop = (random_below(100) < 85);
    next_runs = 0;
    next_token = 1'b0;
    if (occupancy < lap_level && random_below(100) < 45) begin
      if (random_below(30) == 0)
        next_token = 1'b1;
      else
        next_runs = 1 + random_below(4);
    end
  endtask

  task automatic plan_limits(int occupancy);
    next_runs = 0;
    next_token = 1'b0;
    next_pop = 1'b0;
    limit_applied = -1;
    if (limit_step == 0) begin
      // Drain, then fill with runs alone up to one below the run limit
      if (occupancy > 0 || queue_valid) begin
        next_pop = 1'b1;
        return;
      end
      limit_step = 1;
    end
    if (limit_step == 1) begin
      if (occupancy < RUN_LIMIT - 1) begin
        next_runs = (RUN_LIMIT - 1 - occupancy > 4) ? 4 : RUN_LIMIT - 1 - occupancy;
        return;
      end
      limit_step = 2;
    end
    if (limit_step - 2 < limit_plan.size()) begin
      limit_step_t step;
      step = limit_plan[limit_step - 2];
      if (occupancy != step.found) begin
        $display("FAIL cycle %0d: limit step '%s' found %0d entries, expected %0d", cycle, step.name, occupancy, step.found);
        failures++;
      end
      next_runs = step.runs;
      next_token = step.token;
      next_pop = step.pop;
      limit_applied = limit_step - 2;
      limit_step++;
      return;
    end
    // Drain again
    next_pop = 1'b1;
    if (occupancy == 0 && !queue_valid)
      limits_done = 1'b1;
  endtask

  function automatic void add_limit_step(int found, int runs, bit token, bit pop, int left, string name);
    limit_step_t step;
    step.found = found;
    step.runs = runs;
    step.token = token;
    step.pop = pop;
    step.left = left;
    step.name = name;
    limit_plan.push_back(step);
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      int occupancy;
      int drops;
      int taken;
      cycle++;

      // Outputs against the reference
      // A new entry reaches the head registers one cycle after it is written,
      // so the head may lag the reference by one cycle, never more. The entry
      // behind the head is refilled once the pops pause.
      if (model.size() > 0 && !queue_valid)
        head_late++;
      else
        head_late = 0;
      if (model.size() > 1 && !queue_next_valid && !queue_pop)
        next_late++;
      else
        next_late = 0;
      if ((queue_valid && model.size() == 0) || (queue_next_valid && model.size() < 2) || head_late > 1 || next_late > 2) begin
        $display("FAIL cycle %0d: valid %0d next %0d with %0d entries", cycle, queue_valid, queue_next_valid, model.size());
        failures++;
      end else begin
        if (queue_valid && queue_entry != model[0]) begin
          $display("FAIL cycle %0d: head %h, expected %h", cycle, queue_entry, model[0]);
          failures++;
        end
        if (queue_next_valid && queue_next_entry != model[1]) begin
          $display("FAIL cycle %0d: next %h, expected %h", cycle, queue_next_entry, model[1]);
          failures++;
        end
      end
      if (err_run_drop != (last_drops > 0) || err_run_drop_count != last_drops[2:0]) begin
        $display("FAIL cycle %0d: drop pulse %0d count %0d, expected %0d", cycle, err_run_drop, err_run_drop_count, last_drops);
        failures++;
      end
      if (u_queue.occupancy != model.size()) begin
        $display("FAIL cycle %0d: occupancy %0d, expected %0d", cycle, u_queue.occupancy, model.size());
        failures++;
      end
      if (model.size() > peak)
        peak = model.size();

      // Stimulus for the next edge
      occupancy = model.size();
      case (phase)
        PHASE_LAPS:   plan_laps(occupancy);
        PHASE_LIMITS: plan_limits(occupancy);
        default:      plan_random(occupancy);
      endcase

      queue_pop = next_pop;
      if (queue_pop && queue_valid) begin
        void'(model.pop_front());
        popped++;
      end
      run_valid = 4'd0;
      drops = 0;
      taken = 0;
      if (next_token) begin
        run_valid = 4'b0001;
        run_entry[0] = random_token();
        // A token finds room unless more than four of them arrive while
        // the runs hold the queue at its limit, which legal input never does
        if (occupancy < ENTRIES) begin
          model.push_back({run_entry[0][41:31], 15'(model_drops), run_entry[0][15:0]});
          model_drops = 0;
          total_tokens++;
          taken = 1;
          if (occupancy == ENTRIES - 1 && phase == PHASE_LIMITS)
            token_taken_last++;
        end else begin
          refused_tokens++;
          if (phase == PHASE_LIMITS)
            token_refused_full++;
        end
      end else begin
        for (int k = 0; k < next_runs; k++) begin
          run_valid[k] = 1'b1;
          run_entry[k] = random_run();
          if (occupancy + k < RUN_LIMIT) begin
            model.push_back(run_entry[k]);
            taken++;
            if (occupancy + k == RUN_LIMIT - 1 && queue_pop && phase == PHASE_LIMITS)
              run_taken_below_limit_pop++;
          end else begin
            drops++;
            if (occupancy + k == RUN_LIMIT && queue_pop && phase == PHASE_LIMITS)
              run_dropped_at_limit_pop++;
          end
        end
      end

      // Writes that start in the last row reach the end of the ring or
      // carry over into row 0
      if (taken > 0 && (written % ENTRIES) / 4 == ROWS - 1 && (written % 4) + taken >= 4)
        wrap_seen[written % 4][taken] = 1'b1;
      written += taken;

      // Entries left by a limit step
      if (phase == PHASE_LIMITS && limit_applied >= 0) begin
        if (model.size() != limit_plan[limit_applied].left) begin
          $display("FAIL cycle %0d: limit step '%s' leaves %0d entries in the reference, expected %0d",
                   cycle, limit_plan[limit_applied].name, model.size(), limit_plan[limit_applied].left);
          failures++;
        end
      end

      model_drops = (model_drops + drops > 32767) ? 32767 : model_drops + drops;
      last_drops = drops;
      total_drops += drops;
    end
  end

  initial begin
    int wrap_missing;
    int laps;

    seed = 99;
    phase = PHASE_RANDOM;
    run_valid = 4'd0;
    queue_pop = 1'b0;
    for (int k = 0; k < 4; k++)
      run_entry[k] = 42'd0;
    for (int b = 0; b < 4; b++)
      for (int c = 1; c <= 4; c++)
        wrap_seen[b][c] = 1'b0;

    // Limits, taken against the entries at the start of the cycle
    add_limit_step(RUN_LIMIT - 1, 1, 1'b0, 1'b1, RUN_LIMIT - 1, "run taken one below the run limit with a pop");
    add_limit_step(RUN_LIMIT - 1, 1, 1'b0, 1'b0, RUN_LIMIT, "run taken one below the run limit");
    add_limit_step(RUN_LIMIT, 1, 1'b0, 1'b1, RUN_LIMIT - 1, "run dropped at the run limit with a pop");
    add_limit_step(RUN_LIMIT - 1, 4, 1'b0, 1'b0, RUN_LIMIT, "first of four runs taken one below the run limit");
    add_limit_step(RUN_LIMIT, 4, 1'b0, 1'b1, RUN_LIMIT - 1, "four runs dropped at the run limit with a pop");
    add_limit_step(RUN_LIMIT - 1, 1, 1'b0, 1'b0, RUN_LIMIT, "run taken one below the run limit again");
    add_limit_step(RUN_LIMIT, 0, 1'b1, 1'b0, RUN_LIMIT + 1, "token taken at the run limit");
    add_limit_step(RUN_LIMIT + 1, 0, 1'b1, 1'b0, RUN_LIMIT + 2, "token taken one above the run limit");
    add_limit_step(RUN_LIMIT + 2, 0, 1'b1, 1'b0, ENTRIES - 1, "token taken two above the run limit");
    add_limit_step(ENTRIES - 1, 0, 1'b1, 1'b1, ENTRIES - 1, "token taken into the last entry with a pop");
    add_limit_step(ENTRIES - 1, 0, 1'b1, 1'b0, ENTRIES, "token taken into the last entry");
    add_limit_step(ENTRIES, 0, 1'b1, 1'b1, ENTRIES - 1, "token refused at a full queue with a pop");
    add_limit_step(ENTRIES - 1, 0, 1'b1, 1'b0, ENTRIES, "token taken into the last entry again");
    add_limit_step(ENTRIES, 0, 1'b1, 1'b0, ENTRIES, "token refused at a full queue");
    add_limit_step(ENTRIES, 4, 1'b0, 1'b0, ENTRIES, "four runs dropped at a full queue");
    add_limit_step(ENTRIES, 0, 1'b0, 1'b1, ENTRIES - 1, "pop at a full queue");

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (60000) @(posedge clk);

    // Reset in mid-traffic empties the queue
    rst_n = 1'b0;
    run_valid = 4'd0;
    queue_pop = 1'b0;
    model.delete();
    model_drops = 0;
    last_drops = 0;
    written = 0;
    popped = 0;
    @(posedge clk);
    if (queue_valid || queue_next_valid || u_queue.occupancy != 0) begin
      $display("FAIL: queue not empty in reset");
      failures++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20000) @(posedge clk);

    // Laps of the ring with the writes of each cycle across the row wrap
    phase = PHASE_LAPS;
    lap_level = 64;
    laps_start = popped;
    while ((popped - laps_start) / ENTRIES < LAPS && cycle < 200000)
      @(posedge clk);
    laps = (popped - laps_start) / ENTRIES;

    // Limits
    phase = PHASE_LIMITS;
    limit_step = 0;
    limit_applied = -1;
    while (!limits_done && cycle < 220000)
      @(posedge clk);
    repeat (4) @(posedge clk);

    wrap_missing = 0;
    for (int b = 0; b < 4; b++)
      for (int c = 1; c <= 4; c++)
        if (b + c >= 4 && !wrap_seen[b][c]) begin
          $display("FAIL: no cycle wrote %0d entries from bank %0d of the last row", c, b);
          wrap_missing++;
          failures++;
        end

    $display("%0d cycles, %0d tokens, %0d tokens refused at %0d entries, %0d runs dropped, peak %0d entries",
             cycle, total_tokens, refused_tokens, ENTRIES, total_drops, peak);
    $display("%0d laps of the ring in the lap phase, %0d of 10 write patterns across the row wrap",
             laps, 10 - wrap_missing);
    $display("limits: %0d runs taken at %0d with a pop, %0d dropped at %0d with a pop, %0d tokens taken at %0d, %0d refused at %0d",
             run_taken_below_limit_pop, RUN_LIMIT - 1, run_dropped_at_limit_pop, RUN_LIMIT, token_taken_last, ENTRIES - 1,
             token_refused_full, ENTRIES);
    if (total_drops == 0 || peak < RUN_LIMIT) begin
      $display("FAIL: the queue never reached its limit");
      failures++;
    end
    if (laps < LAPS) begin
      $display("FAIL: %0d laps of the ring, expected %0d", laps, LAPS);
      failures++;
    end
    if (!limits_done || run_taken_below_limit_pop == 0 || run_dropped_at_limit_pop == 0 || token_taken_last == 0 || token_refused_full == 0) begin
      $display("FAIL: the limit steps did not run to the end");
      failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d)", failures);
    $finish;
  end

endmodule
