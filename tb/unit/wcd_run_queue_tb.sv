// Unit testbench of the run queue against a reference queue
module wcd_run_queue_tb;

  localparam int ENTRIES   = 144;
  localparam int RUN_LIMIT = 140;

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

  function automatic int random_below(int limit);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7fffff) % limit;
  endfunction

  function automatic logic [41:0] random_run();
    return {1'b0, 9'(random_below(511)), 8'(random_below(256)), 8'(random_below(256)), 16'(random_below(65536))};
  endfunction

  // Phases: fill hard, drain, and mixed
  int fill_percent;
  int pop_percent;

  always @(negedge clk) begin
    if (rst_n) begin
      int occupancy;
      int drops;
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

      // Phase of the run
      if (cycle % 3000 == 1) begin
        fill_percent = 20 + random_below(80);
        pop_percent = random_below(100);
      end

      // Pop and new entries for the next edge
      occupancy = model.size();
      queue_pop = (random_below(100) < pop_percent);
      if (queue_pop && queue_valid)
        void'(model.pop_front());
      run_valid = 4'd0;
      drops = 0;
      if (random_below(100) < fill_percent) begin
        if (random_below(40) == 0) begin
          run_valid = 4'b0001;
          run_entry[0] = {1'b1, 10'd0, 15'(random_below(32768)), 16'(random_below(65536))};
          // A token finds room unless more than four of them arrive while
          // the runs hold the queue at its limit, which legal input never does
          if (occupancy < ENTRIES) begin
            model.push_back({run_entry[0][41:31], 15'(model_drops), run_entry[0][15:0]});
            model_drops = 0;
            total_tokens++;
          end else begin
            refused_tokens++;
          end
        end else begin
          int count;
          count = 1 + random_below(4);
          for (int k = 0; k < count; k++) begin
            run_valid[k] = 1'b1;
            run_entry[k] = random_run();
            if (occupancy + k < RUN_LIMIT)
              model.push_back(run_entry[k]);
            else
              drops++;
          end
        end
      end
      model_drops = (model_drops + drops > 32767) ? 32767 : model_drops + drops;
      last_drops = drops;
      total_drops += drops;
    end
  end

  initial begin
    seed = 99;
    run_valid = 4'd0;
    queue_pop = 1'b0;
    for (int k = 0; k < 4; k++)
      run_entry[k] = 42'd0;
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
    @(posedge clk);
    if (queue_valid || queue_next_valid || u_queue.occupancy != 0) begin
      $display("FAIL: queue not empty in reset");
      failures++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20000) @(posedge clk);

    $display("%0d cycles, %0d tokens, %0d tokens refused at %0d entries, %0d runs dropped, peak %0d entries",
             cycle, total_tokens, refused_tokens, ENTRIES, total_drops, peak);
    if (total_drops == 0 || peak < RUN_LIMIT) begin
      $display("FAIL: the queue never reached its limit");
      failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d)", failures);
    $finish;
  end

endmodule
