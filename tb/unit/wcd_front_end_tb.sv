// Front end from the beam pins to the mask stream and the run entries
module wcd_front_end_tb;

  localparam LATENCY = 44;
  localparam IN_FLIGHT = 44;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 clk = ~clk;

  // Stimulus, one entry per input cycle
  bit        stim_valid[$];
  bit        stim_first[$];
  bit        stim_header[$];
  bit [63:0] stim_data[$];
  bit [7:0]  stim_level[$];
  bit [7:0]  stim_alpha[$];

  // Expected outputs by input cycle
  bit        expect_valid[$];
  bit        expect_first[$];
  bit [63:0] expect_data[$];
  bit [7:0]  expect_detect[$];
  bit [3:0]  expect_error[$];
  bit [41:0] expect_runs[$];
  int        expect_beam_sums[$];

  int       reset_at;
  int       restart_at;
  bit [7:0] cfg_level_now = 8'h30;
  bit [7:0] cfg_alpha_now = 8'h30;
  int       next_ping = 0;

  // Stimulus builders
  function automatic void push_cycle(bit valid, bit first, bit header, bit [63:0] data);
    stim_valid.push_back(valid);
    stim_first.push_back(first);
    stim_header.push_back(header);
    stim_data.push_back(data);
    stim_level.push_back(cfg_level_now);
    stim_alpha.push_back(cfg_alpha_now);
  endfunction

  function automatic void idle(int cycles);
    for (int c = 0; c < cycles; c++)
      push_cycle(1'b0, 1'b0, 1'b0, {$urandom, $urandom});
  endfunction

  function automatic void header(int min_range);
    bit [63:0] data = {$urandom, $urandom};
    data[8:0]   = min_range[8:0];
    data[31:16] = next_ping[15:0];
    next_ping = next_ping + 1;
    push_cycle(1'b1, 1'b0, 1'b1, data);
  endfunction

  function automatic bit [7:0] sample(int kind, int beam, int phase);
    case (kind)
      0: return $urandom;
      1: return ($urandom_range(0, 9) < 3) ? 8'($urandom_range(1, 255)) : 8'd0;
      2: return (((beam + phase) % 2) == 0) ? 8'd255 : 8'd0;
      3: return (((beam / (phase + 1)) % 2) == 0) ? 8'($urandom_range(1, 255)) : 8'd0;
      5: return (((beam / (9 * phase + 5)) % 3) != 0) ? 8'($urandom_range(1, 255)) : 8'd0;
      default: return ($urandom_range(0, 99) < 4) ? 8'($urandom_range(150, 255)) : 8'($urandom_range(0, 40));
    endcase
  endfunction

  // A line of the given number of beats, the last one or more cut by the caller
  function automatic void line(int beats, int kind);
    int phase = $urandom_range(0, 5);
    for (int b = 0; b < beats; b++) begin
      bit [63:0] data;
      for (int k = 0; k < 8; k++)
        data[8*k+:8] = sample(kind, 8*b + k, phase);
      push_cycle(1'b1, b == 0, 1'b0, data);
    end
  endfunction

  function automatic void stray();
    push_cycle(1'b1, 1'b0, 1'b0, {$urandom, $urandom});
  endfunction

  function automatic void settings(bit [7:0] level, bit [7:0] alpha);
    cfg_level_now = level;
    cfg_alpha_now = alpha;
  endfunction

  // Golden model of the front end
  function automatic void golden_line(int starts[$], bit [63:0] beats[$], bit gated, int line_number,
                                      bit [7:0] level, bit [7:0] alpha);
    int count = beats.size();
    int width = 8 * count;
    int peak = 0;
    int masked[256];
    bit detected[256];
    for (int b = 0; b < count; b++)
      for (int k = 0; k < 8; k++) begin
        int x = gated ? 0 : beats[b][8*k+:8];
        masked[8*b+k] = x;
        if (x > peak)
          peak = x;
      end
    for (int i = 0; i < width; i++)
      if (masked[i] + level < peak)
        masked[i] = 0;
    for (int i = 0; i < width; i++) begin
      int cells = 0;
      int sum = 0;
      for (int j = i - 7; j <= i + 7; j++)
        if (j >= 0 && j < width && (j - i >= 2 || i - j >= 2)) begin
          cells++;
          sum += masked[j];
        end
      detected[i] = 16 * cells * masked[i] > alpha * sum;
    end
    for (int b = 0; b < count; b++) begin
      int n = starts[b];
      expect_valid[n] = 1'b1;
      expect_first[n] = (b == 0);
      for (int k = 0; k < 8; k++) begin
        expect_data[n][8*k+:8] = masked[8*b+k];
        expect_detect[n][k]    = detected[8*b+k];
      end
    end
    for (int i = 0; i < width; i++)
      if (detected[i] && (i == 0 || !detected[i-1])) begin
        int e = i;
        int intensity = 0;
        int beam_sum = 0;
        while (e + 1 < width && detected[e+1])
          e++;
        for (int j = i; j <= e; j++) begin
          intensity += masked[j];
          beam_sum += j;
        end
        expect_runs.push_back({1'b0, 9'(line_number), 8'(i), 8'(e), 16'(intensity)});
        expect_beam_sums.push_back(beam_sum);
      end
  endfunction

  // One reset-free stretch of input. Lines and headers that are still in the
  // pipeline at its end are lost to the reset that follows.
  function automatic void golden(int begin_cycle, int end_cycle);
    bit  open = 0;
    bit  accepted = 0;
    bit  gated = 0;
    bit  header_seen = 0;
    int  line_number = 0;
    int  this_line = 0;
    int  min_range = 0;
    bit [7:0] ping_level = 0;
    bit [7:0] ping_alpha = 0;
    bit [7:0] line_level = 0;
    bit [7:0] line_alpha = 0;
    int  accepted_starts[$];
    int  cycles[$];
    bit [63:0] beats[$];
    for (int n = begin_cycle; n < end_cycle; n++) begin
      bit valid  = stim_valid[n];
      bit head   = valid & stim_header[n];
      bit first  = valid & stim_first[n] & ~head;
      bit beat   = valid & ~head;
      if (open && (!valid || first || head)) begin
        expect_error[n][0] = 1'b1;
        if (accepted && cycles[0] + IN_FLIGHT <= end_cycle)
          golden_line(cycles, beats, gated, this_line, line_level, line_alpha);
        open = 0;
      end
      if (head) begin
        header_seen = 1;
        line_number = 0;
        min_range = stim_data[n][8:0];
        ping_level = (n + 1 < total) ? stim_level[n+1] : stim_level[n];
        ping_alpha = (n + 1 < total) ? stim_alpha[n+1] : stim_alpha[n];
        if (n + IN_FLIGHT <= end_cycle) begin
          expect_runs.push_back({1'b1, 25'd0, stim_data[n][31:16]});
          expect_beam_sums.push_back(0);
        end
      end else if (first) begin
        int count = accepted_starts.size();
        open = 1;
        cycles = {n};
        beats = {stim_data[n]};
        accepted = !(count >= 2 && n - accepted_starts[count-2] < 35);
        if (!accepted) begin
          expect_error[n][2] = 1'b1;
        end else begin
          accepted_starts.push_back(n);
          if (!header_seen)
            expect_error[n][3] = 1'b1;
          gated = !header_seen || line_number >= min_range;
          this_line = line_number;
          line_level = ping_level;
          line_alpha = ping_alpha;
          if (line_number < 511)
            line_number++;
        end
      end else if (beat && open) begin
        cycles.push_back(n);
        beats.push_back(stim_data[n]);
        if (beats.size() == 32) begin
          if (accepted && cycles[0] + IN_FLIGHT <= end_cycle)
            golden_line(cycles, beats, gated, this_line, line_level, line_alpha);
          open = 0;
        end
      end else if (beat) begin
        expect_error[n][1] = 1'b1;
      end
    end
    if (end_cycle == reset_at)
      expect_error[end_cycle-1] = 4'd0;
  endfunction

  // Scenarios
  function automatic void build();
    settings(8'd40, 8'd48);
    idle(5);

    // lines before the first header
    line(32, 0);
    idle(60);
    line(10, 1);
    idle(80);

    // plain lines of a ping at the normal rate
    settings(8'd30, 8'd40);
    header(400);
    idle(3);
    for (int l = 0; l < 6; l++) begin
      line(32, l % 5);
      idle(96);
    end

    // combs, every kind of run pattern
    settings(8'd255, 8'd16);
    header(500);
    for (int l = 0; l < 4; l++) begin
      line(32, 2);
      idle(40);
    end
    settings(8'd255, 8'd0);
    header(500);
    for (int l = 0; l < 20; l++) begin
      line(32, (l % 2) ? 3 : 1);
      idle($urandom_range(3, 60));
    end

    // long runs across beats, and runs over whole lines
    for (int l = 0; l < 12; l++) begin
      line((l % 4 == 3) ? $urandom_range(1, 31) : 32, (l % 3 == 0) ? 0 : 5);
      idle($urandom_range(0, 50));
    end

    // short lines: cut by a gap, by the next line, by a header
    settings(8'd50, 8'd24);
    header(300);
    line(20, 0);
    line(32, 4);
    idle(50);
    line(7, 1);
    idle(1);
    line(1, 0);
    idle(40);
    line(13, 4);
    header(300);
    line(32, 4);
    idle(40);

    // header right after a line's last beat, with a settings change pending
    settings(8'd10, 8'd64);
    line(32, 4);
    settings(8'd60, 8'd20);
    header(200);
    line(32, 4);
    header(3);
    idle(50);

    // stray beats: a 33rd beat and beats after a gap
    line(32, 0);
    stray();
    idle(5);
    stray();
    stray();
    idle(50);

    // line rate: lines two apart closer than 35 cycles are dropped
    line(17, 0);
    line(17, 0);
    line(17, 4);
    idle(60);
    line(17, 0);
    line(18, 0);
    line(32, 4);
    idle(60);
    line(10, 0);
    idle(7);
    line(10, 1);
    idle(6);
    line(10, 4);
    idle(60);

    // range gate: gated lines within a ping, and a whole ping gated
    header(2);
    for (int l = 0; l < 4; l++) begin
      line(32, 0);
      idle(40);
    end
    header(0);
    line(32, 0);
    idle(40);

    // reset with a line and a header in flight
    idle(110);
    line(32, 4);
    header(7);
    line(8, 0);
    reset_at = stim_valid.size();
    for (int c = 0; c < 12; c++)
      push_cycle(c % 2, c == 0, c == 5, {$urandom, $urandom});
    restart_at = stim_valid.size();
    line(32, 0);
    idle(30);
    settings(8'd20, 8'd40);
    header(100);
    idle(5);

    // random traffic
    for (int p = 0; p < 12; p++) begin
      settings($urandom, ($urandom_range(0, 3) == 0) ? 8'd0 : 8'($urandom_range(8, 96)));
      header($urandom_range(0, 3) == 0 ? $urandom_range(0, 8) : 511);
      if ($urandom_range(0, 1) == 0)
        idle($urandom_range(0, 5));
      for (int l = 0; l < 8; l++) begin
        int beats = ($urandom_range(0, 4) == 0) ? $urandom_range(1, 31) : 32;
        line(beats, $urandom_range(0, 4));
        case ($urandom_range(0, 5))
          0: idle(0);
          1: stray();
          default: idle($urandom_range(1, 100));
        endcase
      end
    end

    // many lines of one ping, beyond the line count limit
    settings(8'd255, 8'd0);
    header(511);
    for (int l = 0; l < 515; l++) begin
      line(2, 1);
      idle(34);
    end
    header(5);
    idle(100);
  endfunction

  // Design
  reg        beam_valid = 0;
  reg        beam_first = 0;
  reg        beam_header = 0;
  reg [63:0] beam_data = 0;
  reg [7:0]  cfg_level = 0;
  reg [7:0]  cfg_alpha = 0;

  wire [15:0] ping_number;
  wire        err_short_line;
  wire        err_stray_beat;
  wire        err_line_rate;
  wire        err_no_header;
  wire        gate_valid;
  wire        gate_first;
  wire        gate_token;
  wire        gate_half;
  wire [4:0]  gate_beat;
  wire [63:0] gate_data;
  wire        side_valid;
  wire        side_first;
  wire        side_token;
  wire [63:0] side_data;
  wire        mask_valid;
  wire        mask_first;
  wire [63:0] mask_data;
  wire [7:0]  mask_detect;
  wire        cfar_valid;
  wire        cfar_first;
  wire        cfar_last;
  wire        cfar_token;
  wire [63:0] cfar_data;
  wire [7:0]  cfar_detect;
  wire [3:0]  run_valid;
  wire [41:0] run_entry0;
  wire [41:0] run_entry1;
  wire [41:0] run_entry2;
  wire [41:0] run_entry3;

  wire        sl0_p0_en;
  wire        sl0_p0_we;
  wire [7:0]  sl0_p0_addr;
  wire [3:0]  sl0_p0_wmask;
  wire [31:0] sl0_p0_wdata;
  wire [31:0] sl0_p0_rdata;
  wire        sl0_p1_en;
  wire [7:0]  sl0_p1_addr;
  wire [31:0] sl0_p1_rdata;
  wire        sl1_p0_en;
  wire        sl1_p0_we;
  wire [7:0]  sl1_p0_addr;
  wire [3:0]  sl1_p0_wmask;
  wire [31:0] sl1_p0_wdata;
  wire [31:0] sl1_p0_rdata;
  wire        sl1_p1_en;
  wire [7:0]  sl1_p1_addr;
  wire [31:0] sl1_p1_rdata;

  wcd_range_gate u_range_gate (
    .clk(clk), .rst_n(rst_n),
    .beam_valid(beam_valid), .beam_first(beam_first), .beam_header(beam_header), .beam_data(beam_data),
    .cfg_level(cfg_level), .cfg_alpha(cfg_alpha),
    .ping_number(ping_number),
    .err_short_line(err_short_line), .err_stray_beat(err_stray_beat),
    .err_line_rate(err_line_rate), .err_no_header(err_no_header),
    .gate_valid(gate_valid), .gate_first(gate_first), .gate_token(gate_token),
    .gate_half(gate_half), .gate_beat(gate_beat), .gate_data(gate_data)
  );

  wcd_sidelobe u_sidelobe (
    .clk(clk), .rst_n(rst_n),
    .gate_valid(gate_valid), .gate_first(gate_first), .gate_token(gate_token),
    .gate_half(gate_half), .gate_beat(gate_beat), .gate_data(gate_data),
    .sl0_p0_en(sl0_p0_en), .sl0_p0_we(sl0_p0_we), .sl0_p0_addr(sl0_p0_addr), .sl0_p0_wmask(sl0_p0_wmask),
    .sl0_p0_wdata(sl0_p0_wdata), .sl0_p0_rdata(sl0_p0_rdata),
    .sl0_p1_en(sl0_p1_en), .sl0_p1_addr(sl0_p1_addr), .sl0_p1_rdata(sl0_p1_rdata),
    .sl1_p0_en(sl1_p0_en), .sl1_p0_we(sl1_p0_we), .sl1_p0_addr(sl1_p0_addr), .sl1_p0_wmask(sl1_p0_wmask),
    .sl1_p0_wdata(sl1_p0_wdata), .sl1_p0_rdata(sl1_p0_rdata),
    .sl1_p1_en(sl1_p1_en), .sl1_p1_addr(sl1_p1_addr), .sl1_p1_rdata(sl1_p1_rdata),
    .side_valid(side_valid), .side_first(side_first), .side_token(side_token), .side_data(side_data)
  );

  wcd_sram_256x32 u_sl0 (
    .clk(clk), .p0_en(sl0_p0_en), .p0_we(sl0_p0_we), .p0_addr(sl0_p0_addr), .p0_wmask(sl0_p0_wmask),
    .p0_wdata(sl0_p0_wdata), .p0_rdata(sl0_p0_rdata),
    .p1_en(sl0_p1_en), .p1_addr(sl0_p1_addr), .p1_rdata(sl0_p1_rdata)
  );

  wcd_sram_256x32 u_sl1 (
    .clk(clk), .p0_en(sl1_p0_en), .p0_we(sl1_p0_we), .p0_addr(sl1_p0_addr), .p0_wmask(sl1_p0_wmask),
    .p0_wdata(sl1_p0_wdata), .p0_rdata(sl1_p0_rdata),
    .p1_en(sl1_p1_en), .p1_addr(sl1_p1_addr), .p1_rdata(sl1_p1_rdata)
  );

  wcd_cfar #(.LANES(8)) u_cfar (
    .clk(clk), .rst_n(rst_n),
    .side_valid(side_valid), .side_first(side_first), .side_token(side_token), .side_data(side_data),
    .mask_valid(mask_valid), .mask_first(mask_first), .mask_data(mask_data), .mask_detect(mask_detect),
    .cfar_valid(cfar_valid), .cfar_first(cfar_first), .cfar_last(cfar_last), .cfar_token(cfar_token),
    .cfar_data(cfar_data), .cfar_detect(cfar_detect)
  );

  wcd_run_builder u_run_builder (
    .clk(clk), .rst_n(rst_n),
    .cfar_valid(cfar_valid), .cfar_first(cfar_first), .cfar_last(cfar_last), .cfar_token(cfar_token),
    .cfar_data(cfar_data), .cfar_detect(cfar_detect),
    .run_valid(run_valid), .run_entry0(run_entry0), .run_entry1(run_entry1),
    .run_entry2(run_entry2), .run_entry3(run_entry3)
  );

  // Same-address collisions on the line buffer
  int collisions = 0;

  always @(posedge clk)
    if (rst_n && sl0_p0_en && sl0_p0_we && sl0_p1_en && sl0_p0_addr == sl0_p1_addr)
      collisions++;

  // Run and check
  int errors = 0;
  int mask_beats = 0;
  int detections = 0;
  int runs_seen = 0;
  int tokens_seen = 0;
  int four_run_cycles = 0;
  int event_count[4];
  int run_index = 0;
  int total;

  // The labeler forms the beam sum from the entry's first and last beam
  function automatic int beam_sum_of(bit [41:0] entry);
    int first = entry[31:24];
    int last = entry[23:16];
    return (first + last) * (last - first + 1) / 2;
  endfunction

  task automatic check_run(bit [41:0] entry);
    if (run_index >= expect_runs.size()) begin
      if (errors < 10)
        $display("unexpected run entry %h", entry);
      errors++;
    end else if (entry !== expect_runs[run_index]) begin
      if (errors < 10)
        $display("run %0d: got %h expected %h", run_index, entry, expect_runs[run_index]);
      errors++;
    end else if (!entry[41] && beam_sum_of(entry) != expect_beam_sums[run_index]) begin
      if (errors < 10)
        $display("run %0d: beam sum %0d from first and last beam, expected %0d", run_index, beam_sum_of(entry), expect_beam_sums[run_index]);
      errors++;
    end
    run_index++;
  endtask

  initial begin
    build();
    total = stim_valid.size();
    for (int n = 0; n < total; n++) begin
      expect_valid.push_back(0);
      expect_first.push_back(0);
      expect_data.push_back(0);
      expect_detect.push_back(0);
      expect_error.push_back(0);
    end
    golden(0, reset_at);
    golden(restart_at, total);
    $display("%0d input cycles, %0d run entries expected, reset from %0d to %0d", total, expect_runs.size(), reset_at, restart_at);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int m = 0; m < total + LATENCY + 20; m++) begin
      @(negedge clk);

      // outputs loaded at the last rising edge
      if (m >= 2 && m - 2 < total) begin
        automatic bit [3:0] seen = {err_no_header, err_line_rate, err_stray_beat, err_short_line};
        for (int e = 0; e < 4; e++)
          if (seen[e])
            event_count[e]++;
        if (seen !== expect_error[m-2]) begin
          if (errors < 10)
            $display("cycle %0d: error pulses %b expected %b", m - 2, seen, expect_error[m-2]);
          errors++;
        end
      end
      if (m >= LATENCY && m - LATENCY < total) begin
        automatic int n = m - LATENCY;
        if (mask_valid !== expect_valid[n] || mask_first !== expect_first[n] ||
            mask_data !== expect_data[n] || mask_detect !== expect_detect[n]) begin
          if (errors < 10)
            $display("cycle %0d: mask %b %b %h %b expected %b %b %h %b", n,
                     mask_valid, mask_first, mask_data, mask_detect,
                     expect_valid[n], expect_first[n], expect_data[n], expect_detect[n]);
          errors++;
        end
        if (mask_valid) begin
          mask_beats++;
          detections += $countones(mask_detect);
        end
      end else if (mask_valid !== 1'b0 || mask_first !== 1'b0 || mask_data !== 64'd0 || mask_detect !== 8'd0) begin
        if (errors < 10)
          $display("cycle %0d: mask stream not idle", m);
        errors++;
      end

      // run entries in order, packed low, a token alone
      if (run_valid !== 4'b0000 && run_valid !== 4'b0001 && run_valid !== 4'b0011 &&
          run_valid !== 4'b0111 && run_valid !== 4'b1111) begin
        $display("run_valid %b not packed", run_valid);
        errors++;
      end
      if (run_valid[0] && run_entry0[41] && run_valid != 4'b0001) begin
        $display("token shares its cycle");
        errors++;
      end
      if (run_valid[0]) check_run(run_entry0);
      if (run_valid[1]) check_run(run_entry1);
      if (run_valid[2]) check_run(run_entry2);
      if (run_valid[3]) check_run(run_entry3);
      if (run_valid[3])
        four_run_cycles++;
      if (run_valid[0] && run_entry0[41])
        tokens_seen++;
      else
        runs_seen += $countones(run_valid);

      // reset in mid-traffic
      if (m == reset_at)
        rst_n = 1'b0;
      if (m == restart_at)
        rst_n = 1'b1;
      if (m >= reset_at && m <= restart_at + 1 && (run_valid !== 4'd0 || err_short_line || err_stray_beat ||
          err_line_rate || err_no_header)) begin
        $display("cycle %0d: output during reset", m);
        errors++;
      end

      // inputs for the next rising edge
      if (m < total) begin
        beam_valid  = stim_valid[m];
        beam_first  = stim_first[m];
        beam_header = stim_header[m];
        beam_data   = stim_data[m];
        cfg_level   = stim_level[m];
        cfg_alpha   = stim_alpha[m];
      end else begin
        beam_valid  = 1'b0;
        beam_first  = 1'b0;
        beam_header = 1'b0;
      end
    end

    if (run_index != expect_runs.size()) begin
      $display("%0d run entries seen, %0d expected", run_index, expect_runs.size());
      errors++;
    end
    if (ping_number !== 16'(next_ping - 1)) begin
      $display("ping number %0d expected %0d", ping_number, next_ping - 1);
      errors++;
    end
    if (collisions != 0) begin
      $display("%0d line buffer collisions", collisions);
      errors++;
    end

    $display("mask beats %0d, detections %0d, runs %0d, tokens %0d, cycles with four runs %0d",
             mask_beats, detections, runs_seen, tokens_seen, four_run_cycles);
    $display("short lines %0d, stray beats %0d, rate drops %0d, lines without header %0d",
             event_count[0], event_count[1], event_count[2], event_count[3]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
