// Unit testbench of the run queue against a reference queue
module wcd_run_queue_tb;

  localparam ENTRIES    = 132;
  localparam ROWS       = 33;
  localparam TOKENS     = 4;
  localparam GROUP_MAX  = 63;
  localparam LAPS       = 12;
  localparam DROPS_FULL = 32767;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #5 clk = ~clk;

  reg  [3:0]  run_valid;
  reg  [41:0] run_entry [0:3];
  reg         queue_pop;
  reg         token_pop;
  reg  [1:0]  token_lost;
  reg  [41:0] token_counts;
  reg         leave_pop;
  wire        queue_valid;
  wire [40:0] queue_entry;
  wire        token_due;
  wire        token_one;
  wire        token_two;
  wire        token_odd;
  wire        leave_waiting;
  wire        leave_several;
  wire        leave_lost;
  wire        leave_follows;
  wire        leave_first;
  wire [15:0] leave_ping;
  wire [14:0] leave_drops;
  wire [41:0] leave_counts;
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

  // Reference
  // A place holds a group of tokens: its mark (runs taken before it), the
  // drops since the token before it, the first ping and the number of
  // tokens. carried marks drops that were held over a refused token. A take
  // gives each place whether it is the oldest of the take, the lost bits of
  // its first two members and the counts given with it. A place is in use
  // from its first token's arrival until its last member leaves. Taken
  // places stand before the waiting ones.
  typedef struct {
    int          mark;
    int          drops;
    logic [15:0] ping;
    int          count;
    bit          carried;
    bit          taken;
    bit          first;
    bit          lost_first;
    bit          lost_second;
    logic [41:0] counts;
    int          left;
  } place_t;

  logic [40:0] model [$];
  place_t      places [$];
  bit          runs_since_token;
  logic [15:0] ping_next;
  int          model_drops;
  bit          drops_over_refused;
  int          last_drops;
  int          failures;
  int          seed;
  int          cycle;
  int          total_drops;
  int          total_tokens;
  int          peak;
  int          peak_places;
  int          peak_taken;
  int          peak_count;
  int          head_late;
  int          next_late;

  // Runs taken and popped since reset, which place the tokens
  int          written;
  int          popped;
  bit          wrap_seen [0:3][1:4];

  // Token events, counted by the reference
  int          tokens_refused;
  int          places_started;
  int          tokens_joined;
  int          joins_due;
  int          joins_taken;
  int          starts_at_full_count;
  int          refused_at_full_count;
  int          tokens_kept_full;
  int          places_kept_four;
  int          refused_with_drops;
  int          carried_checked;
  int          saturated_checked;
  int          take_with_run;
  int          run_held_by_token;
  int          tokens_taken;
  int          empty_takes;
  int          due_cycles [1:4];
  int          takes_of [1:4];
  int          takes_over_four;
  int          lost_checked [0:2];
  int          tokens_left;
  int          places_freed;
  int          groups_left;
  int          refused_behind_taken;
  int          refused_at_leave;
  int          kept_at_leave;
  int          takes_with_leave;
  int          empty_leaves;
  int          first_checked;
  int          several_checked;

  function automatic int random_below(int limit);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7fffff) % limit;
  endfunction

  function automatic logic [41:0] random_run();
    return {1'b0, 9'(random_below(511)), 8'(random_below(256)), 8'(random_below(256)), 16'(random_below(65536))};
  endfunction

  // The bits between the ping number and the token flag are ignored. A
  // token follows the last kept one's ping number, or jumps.
  function automatic logic [41:0] make_token(bit follows);
    logic [15:0] ping;
    ping = follows ? ping_next : ping_next + 16'(1 + random_below(65535));
    return {1'b1, 10'(random_below(1024)), 15'(random_below(32768)), ping};
  endfunction

  function automatic logic [41:0] random_token();
    return make_token(random_below(100) < 85);
  endfunction

  function automatic int taken_places();
    int count;
    count = 0;
    while (count < places.size() && places[count].taken)
      count++;
    return count;
  endfunction

  function automatic int waiting_places();
    return places.size() - taken_places();
  endfunction

  // Places never fall from the oldest token to the newest, so the due
  // places are a prefix of the waiting ones.
  function automatic int model_due_count();
    int first;
    int count;
    first = taken_places();
    count = 0;
    while (first + count < places.size() && places[first + count].mark == popped)
      count++;
    return count;
  endfunction

  function automatic bit model_due();
    return model_due_count() > 0;
  endfunction

  function automatic int model_due_tokens();
    int first;
    int total;
    first = taken_places();
    total = 0;
    for (int k = 0; k < model_due_count(); k++)
      total += places[first + k].count;
    return total;
  endfunction

  function automatic int pending_members();
    int total;
    total = 0;
    for (int k = 0; k < taken_places(); k++)
      total += places[k].count - places[k].left;
    return total;
  endfunction

  // Phases
  localparam PHASE_RANDOM   = 0;
  localparam PHASE_LAPS     = 1;
  localparam PHASE_LIMITS   = 2;
  localparam PHASE_TOKENS   = 3;
  localparam PHASE_SATURATE = 4;
  int phase;
  int fill_percent;
  int pop_percent;
  int token_percent;
  int leave_percent;
  int lap_level;
  int laps_start;
  int limit_step;
  int limit_applied;
  bit limits_done;
  int saturate_cycles;
  bit saturate_done;

  // Limit steps: runs, waiting and taken places found, what is offered
  // (a token that follows the last ping number or jumps), popped, taken
  // and let leave, and what is left. A drain step pops until the ring and
  // the places are empty, and a fill step offers runs alone until the ring
  // holds its count.
  localparam STEP_ONE   = 0;
  localparam STEP_DRAIN = 1;
  localparam STEP_FILL  = 2;
  typedef struct {
    int    kind;
    int    found;
    int    found_places;
    int    found_taken;
    int    runs;
    bit    token;
    bit    follows;
    bit    pop;
    bit    take;
    bit    leave;
    int    left;
    int    left_places;
    int    left_taken;
    string name;
  } limit_step_t;
  limit_step_t limit_plan [$];

  // Limit events, counted by the reference
  int run_taken_below_limit_pop;
  int run_dropped_at_limit_pop;

  // Stimulus for the next edge
  int  next_runs;
  bit  next_token;
  bit  next_follows;
  bit  next_pop;
  bit  next_take;
  bit  next_leave;

  // A pop takes every due place, and a run waits for the due places ahead
  // of it. The labeler only pops with a token due, but a pop with none due
  // must take nothing, so the bench sometimes sends one. The same holds for
  // a leave with no taken token. The labeler lets one taken token leave
  // every cycle, and the bench holds them back at times so that taken
  // tokens fill the places.
  task automatic plan_pops(int percent, int leave);
    next_take = model_due() ? random_below(100) < percent : random_below(100) < 3;
    next_pop = random_below(100) < percent;
    if (model_due() && !next_take)
      next_pop = 1'b0;
    next_leave = (taken_places() > 0) ? random_below(100) < leave : random_below(100) < 3;
  endtask

  task automatic plan_random(int occupancy);
    if (cycle % 3000 == 1) begin
      fill_percent = 20 + random_below(80);
      pop_percent = random_below(100);
      leave_percent = 10 + random_below(91);
    end
    plan_pops(pop_percent, leave_percent);
    next_runs = 0;
    next_token = 1'b0;
    next_follows = random_below(100) < 85;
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
    plan_pops(85, 100);
    next_runs = 0;
    next_token = 1'b0;
    next_follows = random_below(100) < 85;
    if (occupancy < lap_level && random_below(100) < 45) begin
      if (random_below(30) == 0)
        next_token = 1'b1;
      else
        next_runs = 1 + random_below(4);
    end
  endtask

  // Tokens close together and between runs, often several due at once
  task automatic plan_tokens(int occupancy);
    if (cycle % 500 == 0) begin
      token_percent = 10 + random_below(50);
      pop_percent = 20 + random_below(80);
      leave_percent = 5 + random_below(96);
    end
    plan_pops(pop_percent, leave_percent);
    next_runs = 0;
    next_token = 1'b0;
    next_follows = random_below(100) < 85;
    if (random_below(100) < token_percent)
      next_token = 1'b1;
    else if (random_below(100) < 40)
      next_runs = 1 + random_below(4);
  endtask

  // Four runs offered every cycle at a full ring with no pop, then one
  // token, whose drops must stop at the largest count
  task automatic plan_saturate(int occupancy);
    next_runs = 0;
    next_token = 1'b0;
    next_follows = 1'b1;
    next_pop = 1'b0;
    next_take = 1'b0;
    next_leave = 1'b0;
    if (saturate_cycles == 0) begin
      if (occupancy > 0 || places.size() > 0) begin
        plan_pops(100, 100);
        return;
      end
      saturate_cycles = 1;
    end
    if (saturate_cycles == 1 && occupancy < ENTRIES) begin
      next_runs = 4;
      return;
    end
    if (saturate_cycles < DROPS_FULL / 4 + 4) begin
      next_runs = 4;
      saturate_cycles++;
      return;
    end
    if (saturate_cycles == DROPS_FULL / 4 + 4) begin
      next_token = 1'b1;
      saturate_cycles++;
      return;
    end
    plan_pops(100, 100);
    if (occupancy == 0 && places.size() == 0 && !queue_valid)
      saturate_done = 1'b1;
  endtask

  task automatic plan_limits(int occupancy);
    limit_step_t step;
    next_runs = 0;
    next_token = 1'b0;
    next_follows = 1'b0;
    next_pop = 1'b0;
    next_take = 1'b0;
    next_leave = 1'b0;
    limit_applied = -1;
    while (limit_step < limit_plan.size()) begin
      step = limit_plan[limit_step];
      if (step.kind == STEP_DRAIN) begin
        if (occupancy > 0 || places.size() > 0 || queue_valid) begin
          plan_pops(100, 100);
          return;
        end
        limit_step++;
      end else if (step.kind == STEP_FILL) begin
        if (occupancy < step.found) begin
          next_runs = (step.found - occupancy > 4) ? 4 : step.found - occupancy;
          return;
        end
        limit_step++;
      end else begin
        if (occupancy != step.found || waiting_places() != step.found_places || taken_places() != step.found_taken) begin
          $display("FAIL cycle %0d: limit step '%s' found %0d runs, %0d waiting and %0d taken places, expected %0d, %0d and %0d",
                   cycle, step.name, occupancy, waiting_places(), taken_places(), step.found, step.found_places, step.found_taken);
          failures++;
        end
        next_runs = step.runs;
        next_token = step.token;
        next_follows = step.follows;
        next_pop = step.pop;
        next_take = step.take;
        next_leave = step.leave;
        limit_applied = limit_step;
        limit_step++;
        return;
      end
    end
    limits_done = 1'b1;
  endtask

  function automatic void add_limit_step(int found, int found_places, int runs, bit token, bit pop,
                                         int left, int left_places, string name);
    limit_step_t step;
    step.kind = STEP_ONE;
    step.found = found;
    step.found_places = found_places;
    step.found_taken = 0;
    step.runs = runs;
    step.token = token;
    step.follows = 1'b0;
    step.pop = pop;
    step.take = 1'b0;
    step.leave = 1'b0;
    step.left = left;
    step.left_places = left_places;
    step.left_taken = 0;
    step.name = name;
    limit_plan.push_back(step);
  endfunction

  // Steps at an empty ring, in which every waiting place is due
  function automatic void add_place_step(int found_places, int found_taken, bit token, bit follows, bit take, bit leave,
                                         int left_places, int left_taken, string name);
    limit_step_t step;
    step.kind = STEP_ONE;
    step.found = 0;
    step.found_places = found_places;
    step.found_taken = found_taken;
    step.runs = 0;
    step.token = token;
    step.follows = follows;
    step.pop = 1'b0;
    step.take = take;
    step.leave = leave;
    step.left = 0;
    step.left_places = left_places;
    step.left_taken = left_taken;
    step.name = name;
    limit_plan.push_back(step);
  endfunction

  function automatic void add_limit_move(int kind, int target);
    limit_step_t step;
    step.kind = kind;
    step.found = target;
    step.name = (kind == STEP_DRAIN) ? "drain" : "fill";
    limit_plan.push_back(step);
  endfunction

  // Tokens in the due places at the coming edge, with a token that joins a
  // due place in the same cycle
  int expected_total;

  always @(negedge clk) begin
    if (rst_n) begin
      int occupancy;
      int drops;
      int written_now;
      int due_count;
      int due_first;
      int places_used;
      int taken_before;
      int pending;
      bit left_now;
      bit joined;
      bit join_due;
      cycle++;

      // Run outputs against the reference
      // A new run reaches the head register one cycle after it is written,
      // so the head may lag the reference by one cycle, never more. The run
      // behind the head is refilled once the pops pause.
      if (model.size() > 0 && !queue_valid)
        head_late++;
      else
        head_late = 0;
      if (model.size() > 1 && !u_queue.next_valid && !queue_pop)
        next_late++;
      else
        next_late = 0;
      if ((queue_valid && model.size() == 0) || (u_queue.next_valid && model.size() < 2) || head_late > 1 || next_late > 2) begin
        $display("FAIL cycle %0d: valid %0d next %0d with %0d runs", cycle, queue_valid, u_queue.next_valid, model.size());
        failures++;
      end else begin
        if (queue_valid && queue_entry != model[0]) begin
          $display("FAIL cycle %0d: head %h, expected %h", cycle, queue_entry, model[0]);
          failures++;
        end
        if (u_queue.next_valid && u_queue.next_entry != model[1]) begin
          $display("FAIL cycle %0d: next %h, expected %h", cycle, u_queue.next_entry, model[1]);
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

      // Token outputs against the reference
      due_count = model_due_count();
      if (token_due != (due_count > 0)) begin
        $display("FAIL cycle %0d: token due %0d, expected %0d due places (%0d places, %0d runs popped)",
                 cycle, token_due, due_count, places.size(), popped);
        failures++;
      end

      // The next member to leave, from the oldest taken place
      taken_before = taken_places();
      pending = pending_members();
      if (leave_waiting != (pending > 0) || leave_several != (pending > 1)) begin
        $display("FAIL cycle %0d: leave waiting %0d several %0d, expected %0d members to leave", cycle, leave_waiting,
                 leave_several, pending);
        failures++;
      end
      if (pending > 0) begin
        place_t place;
        int member;
        bit lost;
        place = places[0];
        member = place.left;
        lost = (member == 0) ? place.lost_first : (member == 1) ? place.lost_second : 1'b1;
        if (leave_lost != lost || leave_first != (place.first && member == 0) || leave_ping != place.ping ||
            leave_follows != (member > 0) ||
            leave_drops != ((member == 0) ? place.drops[14:0] : 15'd0) || (place.first && member == 0 && leave_counts != place.counts)) begin
          $display("FAIL cycle %0d: leaving member %0d of %0d: first %0d place ping %h follows %0d drops %0d lost %0d counts %h, expected %0d %h %0d %0d %0d %h",
                   cycle, member, place.count, leave_first, leave_ping, leave_follows, leave_drops, leave_lost, leave_counts,
                   place.first && member == 0, place.ping, member > 0, (member == 0) ? place.drops : 0, lost, place.counts);
          failures++;
        end else begin
          lost_checked[(member > 2) ? 2 : member]++;
          if (pending > 1)
            several_checked++;
        end
      end
      if (model.size() > peak)
        peak = model.size();
      if (places.size() > peak_places)
        peak_places = places.size();
      if (taken_before > peak_taken)
        peak_taken = taken_before;
      foreach (places[k])
        if (places[k].count > peak_count)
          peak_count = places[k].count;
      if (due_count > 0)
        due_cycles[due_count]++;

      // Stimulus for the next edge
      occupancy = model.size();
      case (phase)
        PHASE_LAPS:     plan_laps(occupancy);
        PHASE_LIMITS:   plan_limits(occupancy);
        PHASE_TOKENS:   plan_tokens(occupancy);
        PHASE_SATURATE: plan_saturate(occupancy);
        default:        plan_random(occupancy);
      endcase

      // Pops, takes and leaves, which free no place in this cycle
      queue_pop = next_pop;
      token_pop = next_take;
      leave_pop = next_leave;
      token_lost = 2'(random_below(4));
      token_counts = {10'(random_below(1024)), 16'(random_below(65536)), 16'(random_below(65536))};
      places_used = places.size();
      left_now = next_leave && pending > 0;
      if (next_leave && pending == 0)
        empty_leaves++;

      // Arrival against the places at the start of the cycle. A token joins
      // a waiting newest place with no run since its last token, the next
      // ping number and room in its count, and is taken with it if that
      // place is due now.
      run_valid = 4'd0;
      joined = 1'b0;
      join_due = 1'b0;
      if (next_token) begin
        bit open;
        run_valid = 4'b0001;
        run_entry[0] = make_token(next_follows);
        open = places.size() > taken_before && !runs_since_token && run_entry[0][15:0] == ping_next &&
               places[places.size() - 1].count < GROUP_MAX;
        if (places.size() > taken_before && !runs_since_token && run_entry[0][15:0] == ping_next &&
            places[places.size() - 1].count == GROUP_MAX) begin
          if (places_used < TOKENS)
            starts_at_full_count++;
          else
            refused_at_full_count++;
        end
        if (open) begin
          joined = 1'b1;
          join_due = places[places.size() - 1].mark == popped;
          places[places.size() - 1].count++;
          tokens_joined++;
          total_tokens++;
          if (join_due)
            joins_due++;
          if (join_due && next_take)
            joins_taken++;
          ping_next = run_entry[0][15:0] + 16'd1;
          runs_since_token = 1'b0;
        end else if (places_used >= TOKENS) begin
          tokens_refused++;
          if (waiting_places() < TOKENS)
            refused_behind_taken++;
          if (left_now)
            refused_at_leave++;
          if (model_drops > 0) begin
            refused_with_drops++;
            drops_over_refused = 1'b1;
          end
        end
      end
      expected_total = model_due_tokens();

      // Leave of the next member, then the take
      if (left_now) begin
        tokens_left++;
        if (places[0].first && places[0].left == 0)
          first_checked++;
        if (places[0].carried && places[0].left == 0)
          carried_checked++;
        if (places[0].drops == DROPS_FULL && places[0].left == 0)
          saturated_checked++;
        places[0].left++;
        if (places[0].left == places[0].count) begin
          if (places[0].count > 1)
            groups_left++;
          void'(places.pop_front());
          places_freed++;
          taken_before--;
        end
      end
      due_first = taken_places();
      if (due_count > 0 && model.size() > 0 && !next_take)
        run_held_by_token++;
      if (next_take && due_count > 0 && queue_pop && queue_valid)
        take_with_run++;
      if (next_take && due_count == 0)
        empty_takes++;
      if (next_take && due_count > 0) begin
        int position;
        if (left_now)
          takes_with_leave++;
        takes_of[due_count]++;
        if (expected_total > 4)
          takes_over_four++;
        position = 1;
        for (int k = 0; k < due_count; k++) begin
          places[due_first + k].taken = 1'b1;
          places[due_first + k].first = (k == 0);
          places[due_first + k].lost_first = (position == 1) ? token_lost[0] : (position == 2) ? token_lost[1] : 1'b1;
          places[due_first + k].lost_second = (position == 1) ? token_lost[1] : 1'b1;
          places[due_first + k].counts = token_counts;
          position += places[due_first + k].count;
        end
        tokens_taken += expected_total;
      end
      if (queue_pop && queue_valid) begin
        void'(model.pop_front());
        popped++;
      end

      // A token that neither joins nor finds a free place is refused, and
      // a new place is not due before the next cycle
      if (next_token && !joined && places_used < TOKENS) begin
        place_t place;
        place.mark = written;
        place.drops = model_drops;
        place.ping = run_entry[0][15:0];
        place.count = 1;
        place.carried = drops_over_refused;
        place.taken = 1'b0;
        place.first = 1'b0;
        place.lost_first = 1'b1;
        place.lost_second = 1'b1;
        place.counts = 42'd0;
        place.left = 0;
        places.push_back(place);
        places_started++;
        total_tokens++;
        if (occupancy == ENTRIES)
          tokens_kept_full++;
        if (places_used == TOKENS - 1)
          places_kept_four++;
        if (left_now)
          kept_at_leave++;
        model_drops = 0;
        drops_over_refused = 1'b0;
        ping_next = run_entry[0][15:0] + 16'd1;
        runs_since_token = 1'b0;
      end

      // Admission of runs against the counts at the start of the cycle
      drops = 0;
      written_now = 0;
      if (!next_token) begin
        for (int k = 0; k < next_runs; k++) begin
          run_valid[k] = 1'b1;
          run_entry[k] = random_run();
          if (occupancy + k < ENTRIES) begin
            model.push_back(run_entry[k][40:0]);
            written_now++;
            if (occupancy + k == ENTRIES - 1 && queue_pop && phase == PHASE_LIMITS)
              run_taken_below_limit_pop++;
          end else begin
            drops++;
            if (occupancy + k == ENTRIES && queue_pop && phase == PHASE_LIMITS)
              run_dropped_at_limit_pop++;
          end
        end
        if (next_runs > 0)
          runs_since_token = 1'b1;
      end

      // Writes that start in the last row reach the end of the ring or
      // carry over into row 0
      if (written_now > 0 && (written % ENTRIES) / 4 == ROWS - 1 && (written % 4) + written_now >= 4)
        wrap_seen[written % 4][written_now] = 1'b1;
      written += written_now;

      // Runs and places left by a limit step
      if (phase == PHASE_LIMITS && limit_applied >= 0) begin
        if (model.size() != limit_plan[limit_applied].left || waiting_places() != limit_plan[limit_applied].left_places ||
            taken_places() != limit_plan[limit_applied].left_taken) begin
          $display("FAIL cycle %0d: limit step '%s' leaves %0d runs, %0d waiting and %0d taken places in the reference, expected %0d, %0d and %0d",
                   cycle, limit_plan[limit_applied].name, model.size(), waiting_places(), taken_places(),
                   limit_plan[limit_applied].left, limit_plan[limit_applied].left_places, limit_plan[limit_applied].left_taken);
          failures++;
        end
      end

      model_drops = (model_drops + drops > DROPS_FULL) ? DROPS_FULL : model_drops + drops;
      last_drops = drops;
      total_drops += drops;

      // The total settles on this cycle's token
      #1;
      if (token_one != (expected_total == 1) || token_two != (expected_total == 2) || token_odd != expected_total[0]) begin
        $display("FAIL cycle %0d: take shows one %0d two %0d odd %0d, expected %0d tokens", cycle, token_one, token_two,
                 token_odd, expected_total);
        failures++;
      end
    end
  end

  initial begin
    int wrap_missing;
    int laps;

    seed = 99;
    phase = PHASE_RANDOM;
    run_valid = 4'd0;
    queue_pop = 1'b0;
    token_pop = 1'b0;
    leave_pop = 1'b0;
    token_lost = 2'd0;
    token_counts = 42'd0;
    leave_percent = 100;
    ping_next = 16'd0;
    for (int k = 0; k < 4; k++)
      run_entry[k] = 42'd0;
    for (int b = 0; b < 4; b++)
      for (int c = 1; c <= 4; c++)
        wrap_seen[b][c] = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      due_cycles[k] = 0;
      takes_of[k] = 0;
    end
    for (int k = 0; k < 3; k++)
      lost_checked[k] = 0;

    // Limits, taken against the runs and places at the start of the cycle.
    // Tokens here jump in ping number unless a step says they follow, so
    // that each takes a place of its own.
    add_limit_move(STEP_DRAIN, 0);
    add_limit_move(STEP_FILL, ENTRIES - 1);
    add_limit_step(ENTRIES - 1, 0, 1, 1'b0, 1'b1, ENTRIES - 1, 0, "run taken one below the limit with a pop");
    add_limit_step(ENTRIES - 1, 0, 1, 1'b0, 1'b0, ENTRIES, 0, "run taken one below the limit");
    add_limit_step(ENTRIES, 0, 1, 1'b0, 1'b1, ENTRIES - 1, 0, "run dropped at the limit with a pop");
    add_limit_step(ENTRIES - 1, 0, 4, 1'b0, 1'b0, ENTRIES, 0, "first of four runs taken one below the limit");
    add_limit_step(ENTRIES, 0, 4, 1'b0, 1'b1, ENTRIES - 1, 0, "four runs dropped at the limit with a pop");
    add_limit_step(ENTRIES - 1, 0, 1, 1'b0, 1'b0, ENTRIES, 0, "run taken one below the limit again");
    add_limit_step(ENTRIES, 0, 0, 1'b1, 1'b0, ENTRIES, 1, "token kept at a full ring");
    add_limit_step(ENTRIES, 1, 4, 1'b0, 1'b0, ENTRIES, 1, "four runs dropped behind a token");
    add_limit_step(ENTRIES, 1, 0, 1'b1, 1'b0, ENTRIES, 2, "second token kept at a full ring");
    add_limit_step(ENTRIES, 2, 0, 1'b1, 1'b1, ENTRIES - 1, 3, "third token kept with a pop");
    add_limit_step(ENTRIES - 1, 3, 1, 1'b0, 1'b0, ENTRIES, 3, "run taken between tokens");
    add_limit_step(ENTRIES, 3, 0, 1'b1, 1'b0, ENTRIES, 4, "fourth token kept at a full ring");
    add_limit_step(ENTRIES, 4, 3, 1'b0, 1'b0, ENTRIES, 4, "three runs dropped behind four tokens");
    add_limit_step(ENTRIES, 4, 0, 1'b1, 1'b0, ENTRIES, 4, "fifth token refused");
    add_limit_step(ENTRIES, 4, 2, 1'b0, 1'b1, ENTRIES - 1, 4, "two runs dropped after a refused token with a pop");
    add_limit_step(ENTRIES - 1, 4, 0, 1'b1, 1'b0, ENTRIES - 1, 4, "token refused below the limit");
    add_limit_step(ENTRIES - 1, 4, 2, 1'b0, 1'b0, ENTRIES, 4, "one of two runs taken after the refused tokens");
    add_limit_move(STEP_DRAIN, 0);
    add_limit_step(0, 0, 0, 1'b1, 1'b0, 0, 1, "token with the drops of the refused tokens");
    add_limit_step(0, 1, 0, 1'b1, 1'b0, 0, 2, "second token at an empty queue");
    add_limit_step(0, 2, 0, 1'b1, 1'b0, 0, 3, "third token at an empty queue");
    add_limit_step(0, 3, 0, 1'b1, 1'b0, 0, 4, "fourth token at an empty queue");
    add_limit_step(0, 4, 0, 1'b1, 1'b0, 0, 4, "fifth token refused at an empty queue");

    // Taken places keep their places until their last member leaves, and a
    // place that is left or taken in a cycle is not free for that cycle's
    // arrival.
    add_place_step(4, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 4, "four due places taken");
    add_place_step(0, 4, 1'b1, 1'b0, 1'b0, 1'b0, 0, 4, "token refused behind four taken places");
    add_place_step(0, 4, 1'b1, 1'b1, 1'b0, 1'b0, 0, 4, "following token refused behind taken places");
    add_place_step(0, 4, 1'b1, 1'b0, 1'b0, 1'b1, 0, 3, "token refused as a taken place leaves");
    add_place_step(0, 3, 1'b1, 1'b0, 1'b0, 1'b0, 1, 3, "token kept in the place that was left");
    add_place_step(1, 3, 1'b1, 1'b0, 1'b1, 1'b0, 0, 4, "token refused as the due place is taken");
    add_place_step(0, 4, 1'b0, 1'b0, 1'b0, 1'b1, 0, 3, "taken place leaves");
    add_place_step(0, 3, 1'b0, 1'b0, 1'b0, 1'b1, 0, 2, "second taken place leaves");
    add_place_step(0, 2, 1'b1, 1'b0, 1'b0, 1'b1, 1, 1, "token kept as a taken place leaves");
    add_place_step(1, 1, 1'b1, 1'b0, 1'b1, 1'b1, 1, 1, "token kept with a take and a leave");
    add_place_step(1, 1, 1'b0, 1'b0, 1'b1, 1'b1, 0, 1, "take and leave");
    add_place_step(0, 1, 1'b0, 1'b0, 1'b0, 1'b1, 0, 0, "last taken place leaves");
    add_place_step(0, 0, 1'b0, 1'b0, 1'b1, 1'b1, 0, 0, "take and leave with no token");
    add_place_step(0, 0, 1'b1, 1'b0, 1'b0, 1'b0, 1, 0, "token at empty places");
    add_limit_move(STEP_DRAIN, 0);

    // Groups: tokens with the next ping number and no run between them join
    // the waiting newest place up to 63 tokens, also as it is taken, and a
    // token that would join a full count starts a new place or, with all
    // places in use, is refused. Members leave one a cycle and the place is
    // free once its last one has left.
    add_place_step(0, 0, 1'b1, 1'b0, 1'b0, 1'b0, 1, 0, "first token of a group");
    for (int k = 2; k <= GROUP_MAX; k++)
      add_place_step(1, 0, 1'b1, 1'b1, 1'b0, 1'b0, 1, 0, $sformatf("token %0d joins the group", k));
    add_place_step(1, 0, 1'b1, 1'b1, 1'b0, 1'b0, 2, 0, "token behind a full count starts a place");
    add_place_step(2, 0, 1'b1, 1'b1, 1'b0, 1'b0, 2, 0, "token joins the new place");
    add_place_step(2, 0, 1'b1, 1'b0, 1'b0, 1'b0, 3, 0, "token with a jump starts a place");
    add_place_step(3, 0, 1'b1, 1'b1, 1'b1, 1'b0, 0, 3, "token joins the place taken in its cycle");
    add_place_step(0, 3, 1'b1, 1'b1, 1'b0, 1'b0, 1, 3, "token behind a taken place starts a place");
    for (int k = 0; k < 8; k++)
      add_place_step(1, 3, 1'b0, 1'b0, 1'b0, 1'b1, 1, 3, "member of the full group leaves");
    add_place_step(1, 3, 1'b1, 1'b1, 1'b0, 1'b1, 1, 3, "token joins as a member leaves");
    add_limit_move(STEP_DRAIN, 0);
    add_place_step(0, 0, 1'b1, 1'b0, 1'b0, 1'b0, 1, 0, "first of four places");
    add_place_step(1, 0, 1'b1, 1'b0, 1'b0, 1'b0, 2, 0, "second of four places");
    add_place_step(2, 0, 1'b1, 1'b0, 1'b0, 1'b0, 3, 0, "third of four places");
    add_place_step(3, 0, 1'b1, 1'b0, 1'b0, 1'b0, 4, 0, "fourth of four places");
    for (int k = 2; k <= GROUP_MAX; k++)
      add_place_step(4, 0, 1'b1, 1'b1, 1'b0, 1'b0, 4, 0, $sformatf("token %0d joins the fourth place", k));
    add_place_step(4, 0, 1'b1, 1'b1, 1'b0, 1'b0, 4, 0, "token behind a full count refused with all places in use");
    add_place_step(4, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 4, "take of 66 tokens in four places");
    add_place_step(0, 4, 1'b1, 1'b1, 1'b0, 1'b0, 0, 4, "token refused behind four taken places");
    add_limit_move(STEP_DRAIN, 0);

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (60000) @(posedge clk);

    // Reset in mid-traffic empties both queues
    rst_n = 1'b0;
    run_valid = 4'd0;
    queue_pop = 1'b0;
    token_pop = 1'b0;
    leave_pop = 1'b0;
    model.delete();
    places.delete();
    runs_since_token = 1'b0;
    ping_next = 16'd0;
    model_drops = 0;
    drops_over_refused = 1'b0;
    last_drops = 0;
    written = 0;
    popped = 0;
    @(posedge clk);
    if (queue_valid || u_queue.next_valid || u_queue.occupancy != 0 || token_due || leave_waiting ||
        u_queue.token_used != 0 || u_queue.leave_member != 0) begin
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

    // Tokens close together
    phase = PHASE_TOKENS;
    token_percent = 30;
    pop_percent = 60;
    repeat (20000) @(posedge clk);

    // Limits
    phase = PHASE_LIMITS;
    limit_step = 0;
    limit_applied = -1;
    while (!limits_done && cycle < 260000)
      @(posedge clk);

    // Drops since a token up to the largest count
    phase = PHASE_SATURATE;
    saturate_cycles = 0;
    while (!saturate_done && cycle < 280000)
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

    $display("%0d cycles, %0d runs dropped, peak %0d runs, %0d places in use, %0d taken places, %0d tokens in a place",
             cycle, total_drops, peak, peak_places, peak_taken, peak_count);
    $display("tokens: %0d kept, %0d joined a place (%0d due, %0d taken in their cycle), %0d places, %0d taken, %0d left, %0d refused (%0d holding drops)",
             total_tokens, tokens_joined, joins_due, joins_taken, places_started, tokens_taken, tokens_left, tokens_refused,
             refused_with_drops);
    $display("tokens: %0d places started and %0d refused at a full count, %0d kept at a full ring, %0d kept in the fourth place",
             starts_at_full_count, refused_at_full_count, tokens_kept_full, places_kept_four);
    $display("tokens: %0d refused with a place held by a taken one, %0d refused and %0d kept in a cycle with a leave, %0d takes with a leave",
             refused_behind_taken, refused_at_leave, kept_at_leave, takes_with_leave);
    $display("tokens: %0d first of a take, %0d carried drops, %0d saturated drops checked as they left, %0d takes with a run pop, %0d runs held by a due token, %0d pops and %0d leaves with none due",
             first_checked, carried_checked, saturated_checked, take_with_run, run_held_by_token, empty_takes, empty_leaves);
    $display("tokens: members leaving checked at positions 1, 2 and later %0d %0d %0d, %0d with more to leave, %0d places freed, %0d of them groups",
             lost_checked[0], lost_checked[1], lost_checked[2], several_checked, places_freed, groups_left);
    $display("tokens: cycles with 1 to 4 due places %0d %0d %0d %0d, takes of 1 to 4 places %0d %0d %0d %0d, %0d takes of more than four tokens",
             due_cycles[1], due_cycles[2], due_cycles[3], due_cycles[4], takes_of[1], takes_of[2], takes_of[3], takes_of[4],
             takes_over_four);
    $display("%0d laps of the ring in the lap phase, %0d of 10 write patterns across the row wrap",
             laps, 10 - wrap_missing);
    $display("limits: %0d runs taken at %0d with a pop, %0d dropped at %0d with a pop",
             run_taken_below_limit_pop, ENTRIES - 1, run_dropped_at_limit_pop, ENTRIES);
    if (total_drops == 0 || peak < ENTRIES) begin
      $display("FAIL: the queue never reached its limit");
      failures++;
    end
    if (laps < LAPS) begin
      $display("FAIL: %0d laps of the ring, expected %0d", laps, LAPS);
      failures++;
    end
    if (!limits_done || run_taken_below_limit_pop == 0 || run_dropped_at_limit_pop == 0) begin
      $display("FAIL: the limit steps did not run to the end");
      failures++;
    end
    if (tokens_kept_full == 0 || places_kept_four == 0 || tokens_refused == 0 || refused_with_drops == 0 || carried_checked == 0 ||
        saturated_checked == 0 || !saturate_done || take_with_run == 0 || run_held_by_token == 0 || empty_takes == 0 ||
        takes_of[2] == 0 || takes_of[3] == 0 || takes_of[4] == 0 || refused_behind_taken == 0 ||
        refused_at_leave == 0 || kept_at_leave == 0 || takes_with_leave == 0 || empty_leaves == 0 || first_checked == 0) begin
      $display("FAIL: a token case was never reached");
      failures++;
    end
    if (tokens_joined == 0 || joins_due == 0 || joins_taken == 0 || starts_at_full_count == 0 || refused_at_full_count == 0 ||
        peak_count < GROUP_MAX || takes_over_four == 0 || lost_checked[0] == 0 || lost_checked[1] == 0 || lost_checked[2] == 0 ||
        several_checked == 0 || groups_left == 0) begin
      $display("FAIL: a group case was never reached");
      failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d)", failures);
    $finish;
  end

endmodule
