// Self-checking top-level testbench of the water-column detector
`timescale 1ns/1ps

module wcd_tb;

  // Register map
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONFIG  = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_XFER    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_PING    = 12'h014;
  localparam logic [11:0] ADDR_COUNT   = 12'h020;

  localparam logic [31:0] ID_VALUE       = 32'h5743_4401;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_3030;

  // Settings used by the generated traffic (level in 7:0, factor in 15:8)
  localparam logic [31:0] CONFIG_A = 32'h0000_2060;
  localparam logic [31:0] CONFIG_B = 32'h0000_4018;

  localparam int LATENCY     = 44;
  localparam int STALL_LIMIT = 1024;
  localparam int LINE_GAP    = 128;
  localparam int MAX_FAILS   = 10;
  localparam int PING_LINES  = 64;

  // Shortest legal resets: rst_n 3 pclk cycles, presetn 1 pclk cycle
  localparam real RST_MIN_NS    = 120.0;
  localparam real PRESET_MIN_NS = 40.0;

  // Case file limits
  localparam int STIM_WORDS   = 131072;
  localparam int MASK_WORDS   = 131072;
  localparam int REGION_WORDS = 16384;

  // Stimulus event kinds
  localparam logic [7:0] KIND_BEAT   = 8'h01;
  localparam logic [7:0] KIND_FIRST  = 8'h02;
  localparam logic [7:0] KIND_HEADER = 8'h03;
  localparam logic [7:0] KIND_STRAY  = 8'h04;
  localparam logic [7:0] KIND_CONFIG = 8'h10;
  localparam logic [7:0] KIND_CLEAR  = 8'h11;
  localparam logic [7:0] KIND_READ   = 8'h12;
  localparam logic [7:0] KIND_READY  = 8'h20;
  localparam logic [7:0] KIND_END    = 8'hFF;

  // Clocks
  real  clk_period = 12.82;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset so that its edges drift against clk
  initial begin
    #7.3;
    forever #20.0 pclk = ~pclk;
  end

  // Both resets are low from time zero, before any other reset
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Design under test
  logic        beam_valid = 1'b0;
  logic        beam_first = 1'b0;
  logic        beam_header = 1'b0;
  logic [63:0] beam_data = 64'd0;
  wire         mask_valid;
  wire         mask_first;
  wire  [63:0] mask_data;
  wire  [7:0]  mask_detect;
  wire         region_valid;
  logic        region_ready = 1'b1;
  wire  [63:0] region_data;
  wire         region_last;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  wcd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .beam_valid   (beam_valid),
    .beam_first   (beam_first),
    .beam_header  (beam_header),
    .beam_data    (beam_data),
    .mask_valid   (mask_valid),
    .mask_first   (mask_first),
    .mask_data    (mask_data),
    .mask_detect  (mask_detect),
    .region_valid (region_valid),
    .region_ready (region_ready),
    .region_data  (region_data),
    .region_last  (region_last),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Queued stimulus and expected outputs
  typedef struct packed {
    logic [31:0] cycle;
    logic [7:0]  kind;
    logic [63:0] data;
  } stim_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [6:0]  zero;
    logic        first;
    logic [7:0]  detect;
    logic [63:0] data;
  } mask_t;

  typedef struct packed {
    logic [2:0]  zero;
    logic        last;
    logic [63:0] data;
  } region_t;

  stim_t   stimulus[$];
  mask_t   expected_mask[$];
  region_t expected_region[$];
  mask_t   captured_mask[$];

  // Run state
  string       test_name = "workload";
  int          fails = 0;
  int unsigned now = 0;
  int unsigned cycle_base = 0;
  int unsigned cursor = 0;
  int unsigned watchdog = 3000000;
  bit          mask_exact = 1'b1;
  bit          region_exact = 1'b1;
  bit          mask_capture = 1'b0;
  bit          ready_level = 1'b1;
  bit          stim_end_seen = 1'b0;
  bit          core_live = 1'b0;
  bit          apb_live = 1'b0;
  int          stray_period = 0;
  int          strays_driven = 0;
  int          core_age = 0;
  int          core_edges = 0;
  bit          clear_seen = 1'b0;
  int          mask_index = 0;
  int          region_index = 0;
  int          stalls_seen = 0;
  int          pings_sent_seen = 0;
  bit          traffic_on = 1'b0;

  // Status reads asked for by a case, and what they returned
  int unsigned read_points[$];
  logic [31:0] point_status[$];
  logic [31:0] point_overrun[$];
  logic [31:0] point_ping[$];

  function automatic void fail(string message);
    if (fails >= MAX_FAILS)
      return;
    fails++;
    $display("BENCH FAIL %s: %s", test_name, message);
    if (fails >= MAX_FAILS) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fails);
      $finish;
    end
  endfunction

  // Deterministic pseudo-random numbers, the same in every simulator
  logic [63:0] prng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] prng();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state;
  endfunction

  always @(posedge clk) now <= now + 1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_edges <= 0;
    else if (core_edges < 1000)
      core_edges <= core_edges + 1;

  // Headers taken, and the runs of each ping counted on the mask stream
  typedef struct packed {
    logic [31:0] cycle;
    logic [15:0] number;
  } header_t;

  header_t     headers_taken[$];
  logic [15:0] ping_numbers[$];
  int          ping_runs[$];
  bit          run_open = 1'b0;
  int          summary_drops = 0;

  // ---------------------------------------------------------------------
  // Beam stream driver

  logic        history_valid  [0:63];
  logic        history_first  [0:63];
  logic        history_header [0:63];
  logic [63:0] history_data   [0:63];

  initial begin
    for (int i = 0; i < 64; i++) begin
      history_valid[i] = 1'b0;
      history_first[i] = 1'b0;
      history_header[i] = 1'b0;
      history_data[i] = 64'd0;
    end
  end

  function automatic void stim_insert(logic [31:0] cycle, logic [7:0] kind, logic [63:0] data);
    stim_t item;
    int position;
    item.cycle = cycle;
    item.kind = kind;
    item.data = data;
    if (cycle < now || (cycle == now && !clk))
      fail($sformatf("bench scheduled an event for cycle %0d at cycle %0d", cycle, now));
    position = stimulus.size();
    while (position > 0 && stimulus[position - 1].cycle > cycle)
      position--;
    stimulus.insert(position, item);
  endfunction

  function automatic void drive_cycle();
    stim_t item;
    bit    beat_taken;
    int    slot;
    beat_taken = 1'b0;
    beam_valid = 1'b0;
    beam_first = 1'b0;
    beam_header = 1'b0;
    beam_data = prng();
    while (stimulus.size() != 0 && stimulus[0].cycle <= now) begin
      item = stimulus.pop_front();
      if (item.cycle < now)
        fail($sformatf("stimulus event of cycle %0d driven late at cycle %0d", item.cycle, now));
      case (item.kind)
        KIND_BEAT, KIND_FIRST, KIND_HEADER, KIND_STRAY: begin
          if (beat_taken)
            fail($sformatf("two beats scheduled in cycle %0d", now));
          beat_taken = 1'b1;
          beam_valid = 1'b1;
          beam_first = (item.kind == KIND_FIRST);
          beam_header = (item.kind == KIND_HEADER);
          beam_data = item.data;
        end
        KIND_CONFIG: void'(apb_post(1'b1, ADDR_CONFIG, item.data[31:0]));
        KIND_CLEAR: begin
          void'(apb_post(1'b1, ADDR_CONTROL, 32'd1));
          clear_seen = 1'b1;
        end
        KIND_READY: ready_level = item.data[0];
        KIND_READ: read_points.push_back(now);
        KIND_END: stim_end_seen = 1'b1;
        default: fail($sformatf("unknown stimulus kind %h at cycle %0d", item.kind, now));
      endcase
    end

    // Background stray beats for STRAY_BEAT. None are sent near a core reset,
    // because the core ignores beats for two cycles after the release.
    core_age = rst_n ? core_age + 1 : 0;
    if (!beat_taken && stray_period != 0 && now % stray_period == 0 && core_age > 4) begin
      beam_valid = 1'b1;
      strays_driven++;
    end

    region_ready = ready_level;

    // The core takes beats from the third clk edge after rst_n rises
    if (beam_valid && beam_header && rst_n && core_edges >= 2)
      headers_taken.push_back({32'(now), beam_data[31:16]});

    slot = now % 64;
    history_valid[slot] = beam_valid;
    history_first[slot] = beam_first;
    history_header[slot] = beam_header;
    history_data[slot] = beam_data;
  endfunction

  // ---------------------------------------------------------------------
  // Mask stream checks

  int          latency_max = 0;
  int          line_cycles_max = 0;
  bit          out_line_open = 1'b0;
  int unsigned out_line_start = 0;
  int unsigned out_line_end = 0;

  function automatic void close_output_line();
    if (out_line_open && out_line_end - out_line_start + 1 > line_cycles_max)
      line_cycles_max = out_line_end - out_line_start + 1;
    out_line_open = 1'b0;
  endfunction

  // Pings whose header came before the input cycle given
  function automatic void open_pings(int unsigned limit);
    while (headers_taken.size() != 0 && headers_taken[0].cycle < limit) begin
      ping_numbers.push_back(headers_taken[0].number);
      ping_runs.push_back(0);
      void'(headers_taken.pop_front());
    end
  endfunction

  function automatic void forget_pings();
    headers_taken.delete();
    ping_numbers.delete();
    ping_runs.delete();
    run_open = 1'b0;
    summary_drops = 0;
  endfunction

  function automatic void count_mask_runs();
    open_pings(now - LATENCY);
    if (mask_first)
      run_open = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (mask_detect[k] && !run_open && ping_runs.size() != 0)
        ping_runs[ping_runs.size() - 1]++;
      run_open = mask_detect[k];
    end
  endfunction

  // Every run of a ping is either labeled or dropped, and a drop names its cause
  function automatic void check_run_total(logic [63:0] summary);
    int index;
    int labeled;
    int dropped;
    open_pings(now - LATENCY);
    index = -1;
    for (int i = 0; i < ping_numbers.size() && index < 0; i++)
      if (ping_numbers[i] == summary[15:0])
        index = i;
    if (index < 0) begin
      fail($sformatf("summary of ping %h, whose header the bench never saw taken", summary[15:0]));
      return;
    end

    // Pings before it were lost and send nothing
    repeat (index) begin
      void'(ping_numbers.pop_front());
      void'(ping_runs.pop_front());
    end
    labeled = summary[47:32];
    dropped = summary[63:48];
    if (labeled != 16'hFFFF && dropped != 16'hFFFF && labeled + dropped != ping_runs[0])
      fail($sformatf("ping %h: %0d labeled and %0d dropped runs in its summary, %0d runs on the mask stream",
                     summary[15:0], labeled, dropped, ping_runs[0]));
    if ((dropped != 0) !== (summary[25] || summary[26]))
      fail($sformatf("ping %h: %0d dropped runs with drop flags %b%b", summary[15:0], dropped, summary[26], summary[25]));
    summary_drops += dropped;
    void'(ping_numbers.pop_front());
    void'(ping_runs.pop_front());
  endfunction

  function automatic void check_mask();
    mask_t seen;
    mask_t want;
    int    slot;
    int    distance;
    logic [7:0] sample;
    logic [7:0] shown;

    if (!rst_n && mask_valid !== 1'b0)
      fail($sformatf("cycle %0d: mask_valid %b during rst_n", now - cycle_base, mask_valid));
    if (mask_valid === 1'b0 && (mask_data !== 64'd0 || mask_detect !== 8'd0))
      fail($sformatf("cycle %0d: mask_data %h mask_detect %h while mask_valid is low",
                     now - cycle_base, mask_data, mask_detect));

    while (expected_mask.size() != 0 && expected_mask[0].cycle < now) begin
      want = expected_mask.pop_front();
      fail($sformatf("mask beat %0d missing: expected at cycle %0d first %b detect %h data %h",
                     mask_index, want.cycle - cycle_base, want.first, want.detect, want.data));
      mask_index++;
    end

    if (mask_valid !== 1'b1)
      return;
    count_mask_runs();

    seen = '0;
    seen.cycle = now;
    seen.first = mask_first;
    seen.detect = mask_detect;
    seen.data = mask_data;

    // Every beat out must be a beat taken exactly LATENCY cycles before
    slot = (now - LATENCY) % 64;
    if (!history_valid[slot] || history_header[slot])
      fail($sformatf("cycle %0d: mask beat with no beam beat %0d cycles before",
                     now - cycle_base, LATENCY));
    else begin
      if (mask_first !== history_first[slot])
        fail($sformatf("cycle %0d: mask_first %b, beat in had beam_first %b",
                       now - cycle_base, mask_first, history_first[slot]));
      for (int k = 0; k < 8; k++) begin
        sample = history_data[slot][8*k +: 8];
        shown = mask_data[8*k +: 8];
        if (shown != 8'd0 && shown != sample)
          fail($sformatf("cycle %0d: mask sample %0d is %h, input was %h", now - cycle_base, k, shown, sample));
        if (mask_detect[k] && shown == 8'd0)
          fail($sformatf("cycle %0d: beam %0d detected with a zero sample", now - cycle_base, k));
      end
    end

    // Figures
    if (mask_first) begin
      close_output_line();
      out_line_open = 1'b1;
      out_line_start = now;
      distance = 0;
      for (int d = 1; d < 64; d++)
        if (distance == 0 && history_valid[(now - d) % 64] && history_first[(now - d) % 64])
          distance = d;
      if (distance > latency_max)
        latency_max = distance;
    end
    out_line_end = now;

    if (expected_mask.size() != 0 && expected_mask[0].cycle == now) begin
      want = expected_mask.pop_front();
      if (seen != want)
        fail($sformatf("mask beat %0d at cycle %0d: expected first %b detect %h data %h, seen first %b detect %h data %h",
                       mask_index, now - cycle_base, want.first, want.detect, want.data,
                       seen.first, seen.detect, seen.data));
      mask_index++;
    end else if (mask_capture)
      captured_mask.push_back(seen);
    else if (mask_exact)
      fail($sformatf("unexpected mask beat at cycle %0d: first %b detect %h data %h",
                     now - cycle_base, mask_first, mask_detect, mask_data));
  endfunction

  // ---------------------------------------------------------------------
  // Region stream checks

  bit          region_waiting = 1'b0;
  int          region_wait = 0;
  logic [63:0] region_held_data;
  logic        region_held_last;
  int          ping_beat = 0;
  int          ping_beats = 1;
  logic [15:0] ping_seen_number;
  logic [7:0]  seen_beam_min;
  logic [8:0]  seen_line_last;
  int          region_idle = 0;

  // Summaries and region areas as they leave, each area with its ping
  logic [63:0] summaries_seen[$];
  int          area_pings[$];
  int          areas_seen[$];
  bit          associations_seen[$];

  function automatic void parse_region_beat(logic last, logic [63:0] data);
    int regions;
    int kind;
    if (ping_beat == 0) begin
      regions = data[24:16];
      ping_beats = 1 + 3 * regions;
      ping_seen_number = data[15:0];
      pings_sent_seen++;
      summaries_seen.push_back(data);
      check_run_total(data);
      if (regions > 256 || data[27] !== 1'b0)
        fail($sformatf("region beat %0d: bad summary %h", region_index, data));
    end else begin
      kind = (ping_beat - 1) % 3;
      if (kind == 0) begin
        associations_seen.push_back(data[16]);
        if (data[7:0] != 8'((ping_beat - 1) / 3) || data[31:17] != 15'd0 || data[63:48] != 16'd0
            || data[47:32] != ping_seen_number || (!data[16] && data[15:8] != 8'd0))
          fail($sformatf("region beat %0d: bad region header %h for region %0d of ping %h",
                         region_index, data, (ping_beat - 1) / 3, ping_seen_number));
      end else if (kind == 1) begin
        seen_line_last = data[25:17];
        seen_beam_min = data[63:56];
        area_pings.push_back(pings_sent_seen - 1);
        areas_seen.push_back(data[16:0]);
        if (data[31:26] != 6'd0 || data[16:0] == 17'd0)
          fail($sformatf("region beat %0d: bad W0 %h", region_index, data[31:0]));
      end else begin
        if (data[31:24] < seen_beam_min || data[63:55] > seen_line_last)
          fail($sformatf("region beat %0d: box out of order: beam %0d to %0d, line %0d to %0d",
                         region_index, seen_beam_min, data[31:24], data[63:55], seen_line_last));
      end
    end
    if (last !== (ping_beat == ping_beats - 1))
      fail($sformatf("region beat %0d: region_last %b at beat %0d of %0d", region_index, last, ping_beat, ping_beats));
    ping_beat = (ping_beat + 1 == ping_beats) ? 0 : ping_beat + 1;
  endfunction

  function automatic void take_region_beat();
    region_t want;
    parse_region_beat(region_last, region_data);
    if (region_exact) begin
      if (expected_region.size() == 0)
        fail($sformatf("unexpected region beat %0d at cycle %0d: last %b data %h",
                       region_index, now - cycle_base, region_last, region_data));
      else begin
        want = expected_region.pop_front();
        if (want.last !== region_last || want.data !== region_data)
          fail($sformatf("region beat %0d at cycle %0d: expected last %b data %h, seen last %b data %h",
                         region_index, now - cycle_base, want.last, want.data, region_last, region_data));
      end
    end
    region_index++;
  endfunction

  function automatic void check_region();
    if (!rst_n) begin
      if (region_valid !== 1'b0)
        fail($sformatf("cycle %0d: region_valid %b during rst_n", now - cycle_base, region_valid));
      region_waiting = 1'b0;
      region_wait = 0;
      ping_beat = 0;
      return;
    end
    if (region_valid === 1'b1) begin
      region_idle = 0;
      if (region_waiting && (region_data !== region_held_data || region_last !== region_held_last))
        fail($sformatf("cycle %0d: region beat %0d changed while waiting for ready: %h to %h",
                       now - cycle_base, region_index, region_held_data, region_data));
      if (region_ready) begin
        take_region_beat();
        region_waiting = 1'b0;
        region_wait = 0;
      end else begin
        region_waiting = 1'b1;
        region_held_data = region_data;
        region_held_last = region_last;
        region_wait++;
        if (region_wait == STALL_LIMIT)
          stalls_seen++;
      end
    end else begin
      region_idle++;
      if (region_waiting)
        fail($sformatf("cycle %0d: region_valid fell before beat %0d was taken", now - cycle_base, region_index));
      region_waiting = 1'b0;
      region_wait = 0;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Output checks: known values after reset, changes only at clock edges

  realtime clk_rise_time = 0.0;
  realtime pclk_rise_time = 0.0;
  realtime rst_n_fall_time = -1.0;
  realtime presetn_fall_time = -1.0;
  realtime core_change_time = 0.0;
  realtime apb_change_time = 0.0;
  realtime core_check_time = 0.0;
  realtime apb_check_time = 0.0;

  always @(posedge clk) clk_rise_time = $realtime;
  always @(posedge pclk) pclk_rise_time = $realtime;
  always @(mask_valid or mask_first or mask_data or mask_detect or region_valid or region_data or region_last)
    core_change_time = $realtime;
  always @(apb_prdata or apb_pready or apb_pslverr)
    apb_change_time = $realtime;

  function automatic void check_core_outputs();
    if (core_live) begin
      if ($isunknown({mask_valid, mask_first, mask_data, mask_detect,
                      region_valid, region_data, region_last, scan_out}))
        fail($sformatf("cycle %0d: unknown core output: mask %b %b %h %h region %b %b %h scan %h",
                       now, mask_valid, mask_first, mask_detect, mask_data,
                       region_valid, region_last, region_data, scan_out));
      if (core_change_time > core_check_time && core_change_time != clk_rise_time
          && core_change_time != rst_n_fall_time)
        fail($sformatf("cycle %0d: core output changed at %0.3f ns, away from a clk edge", now, core_change_time));
    end
    core_check_time = $realtime;
  endfunction

  always @(negedge pclk) begin
    if (apb_live) begin
      if ($isunknown({apb_prdata, apb_pready, apb_pslverr}))
        fail($sformatf("unknown APB output at %0.3f ns: prdata %h pready %b pslverr %b",
                       $realtime, apb_prdata, apb_pready, apb_pslverr));
      if (apb_change_time > apb_check_time && apb_change_time != pclk_rise_time
          && apb_change_time != presetn_fall_time)
        fail($sformatf("APB output changed at %0.3f ns, away from a pclk edge", apb_change_time));
    end
    apb_check_time = $realtime;
  end

  // Every clk cycle: drive, then check what the cycle shows
  always @(negedge clk) begin
    drive_cycle();
    check_mask();
    check_region();
    check_core_outputs();
    if (now >= watchdog) begin
      fail($sformatf("watchdog at cycle %0d", now));
      $finish;
    end
  end

  // ---------------------------------------------------------------------
  // APB master

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int           apb_posted = 0;
  int           apb_completed = 0;
  logic [31:0]  apb_result_data [int];
  bit           apb_result_err [int];
  int           apb_result_waits [int];
  int           apb_result_core_edges [int];
  int           pclk_since_core_fall = 1000;
  event         apb_done;
  int           presetn_age = 0;

  // pclk edges since rst_n last fell
  always @(negedge rst_n)
    pclk_since_core_fall = 0;
  always @(posedge pclk)
    if (pclk_since_core_fall < 1000)
      pclk_since_core_fall++;

  always @(posedge pclk or negedge presetn)
    if (!presetn)
      presetn_age <= 0;
    else if (presetn_age < 1000)
      presetn_age <= presetn_age + 1;

  function automatic int apb_post(bit write, logic [11:0] addr, logic [31:0] data);
    apb_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    apb_requests.push_back(request);
    apb_posted++;
    return apb_posted - 1;
  endfunction

  // Setup at a falling pclk edge, access from the next rising edge on.
  // The register file leaves reset at the second pclk edge after presetn
  // rises, so a transfer held over the release loads its response at the
  // third and must show apb_pready exactly then, neither earlier nor later.
  task automatic apb_transfer(apb_request_t request, int id);
    int      waits;
    bit      normal;
    bit      held;
    realtime setup_time;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request.write;
    apb_paddr = request.addr;
    apb_pwdata = request.write ? request.data : prng();
    setup_time = $realtime;
    normal = presetn && presetn_age >= 4;
    held = !presetn || presetn_age < 3;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 100) begin
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready %b in an access to %h", apb_pready, request.addr));
      waits++;
      @(negedge pclk);
    end
    if (presetn_fall_time > setup_time) begin
      normal = 1'b0;
      held = 1'b1;
    end
    if (waits >= 100)
      fail($sformatf("APB access to %h never completed", request.addr));
    else if (normal && waits != 0)
      fail($sformatf("APB access to %h took %0d wait states", request.addr, waits));
    if (presetn_age < 3)
      fail($sformatf("APB access to %h answered %0d pclk edges after presetn rose, before the register file left reset",
                     request.addr, presetn_age));
    else if (held && waits < 100 && presetn_age != 3)
      fail($sformatf("APB access to %h held over presetn answered %0d pclk edges after the release, not 3",
                     request.addr, presetn_age));
    apb_result_data[id] = apb_prdata;
    apb_result_err[id] = apb_pslverr;
    apb_result_waits[id] = waits;
    apb_result_core_edges[id] = pclk_since_core_fall;
    @(posedge pclk);
    apb_completed++;
    -> apb_done;
  endtask

  initial begin : apb_master
    apb_request_t request;
    int           id;
    id = 0;
    forever begin
      @(negedge pclk);
      while (apb_requests.size() != 0) begin
        request = apb_requests.pop_front();
        apb_transfer(request, id);
        id++;
        @(negedge pclk);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  // One line of 256 beams: samples, masked samples, detections
  byte unsigned line_samples [0:255];
  byte unsigned line_masked [0:255];
  bit           line_flags [0:255];

  // Modelled core
  bit           model_in_ping = 1'b0;
  bit           model_ping_lost = 1'b0;
  bit           model_lose_next = 1'b0;
  logic [15:0]  model_ping_number = 16'd0;
  logic [15:0]  model_last_header = 16'd0;
  int           model_range = 511;
  logic [31:0]  model_ping_setting = CONFIG_DEFAULT;
  logic [31:0]  model_core_setting = CONFIG_DEFAULT;
  int           model_lines = 0;
  int           model_lost = 0;
  int           model_lost_before = 0;
  int           model_count [0:7];

  // Lines of the open ping
  byte unsigned model_samples [0:PING_LINES-1][0:255];
  int           model_beats [0:PING_LINES-1];
  bit           model_detected [0:PING_LINES-1][0:255];
  byte unsigned model_masked [0:PING_LINES-1][0:255];
  int           model_label [0:PING_LINES-1][0:255];

  // Regions of the ping before
  bit           model_previous_valid = 1'b0;
  int           model_previous_count = 0;
  int           model_previous_beam_min [0:255];
  int           model_previous_beam_max [0:255];
  int           model_previous_line_first [0:255];
  int           model_previous_line_last [0:255];

  // Regions of the closing ping
  int           record_area [0:255];
  longint       record_intensity [0:255];
  longint       record_beam_sum [0:255];
  longint       record_line_sum [0:255];
  int           record_beam_min [0:255];
  int           record_beam_max [0:255];
  int           record_line_first [0:255];
  int           record_line_last [0:255];

  // Case files
  logic [103:0] case_stim   [0:STIM_WORDS-1];
  logic [111:0] case_mask   [0:MASK_WORDS-1];
  logic [67:0]  case_region [0:REGION_WORDS-1];
  logic [31:0]  case_final  [0:13];
  int           case_stim_words;
  int           case_mask_words;
  int           case_region_words;

  // Crossing probes
  logic [31:0]  probe_setting [0:2];
  mask_t        probe_expect [0:2][0:63];
  int           snapshot_low;

  // Run steps are static methods of a class so that each is compiled once.
  // A simulator may expand a module task at every call, which made this
  // bench take minutes to build.
  class steps;

    static task apb_collect(int id, output logic [31:0] data, output bit err);
      while (apb_completed <= id)
        @(apb_done);
      data = apb_result_data[id];
      err = apb_result_err[id];
    endtask

    static task apb_read(logic [11:0] addr, output logic [31:0] data, output bit err);
      apb_collect(apb_post(1'b0, addr, 32'd0), data, err);
    endtask

    static task apb_write(logic [11:0] addr, logic [31:0] data, output bit err);
      logic [31:0] ignored;
      apb_collect(apb_post(1'b1, addr, data), ignored, err);
    endtask

    static task expect_read(logic [11:0] addr, logic [31:0] want, bit want_err, string what);
      logic [31:0] data;
      bit          err;
      apb_read(addr, data, err);
      if (data !== want || err !== want_err)
        fail($sformatf("%s: read of %h gave %h pslverr %b, expected %h pslverr %b",
                       what, addr, data, err, want, want_err));
    endtask

    static task expect_write(logic [11:0] addr, logic [31:0] data, bit want_err, string what);
      bit err;
      apb_write(addr, data, err);
      if (err !== want_err)
        fail($sformatf("%s: write of %h to %h gave pslverr %b, expected %b", what, data, addr, err, want_err));
    endtask

    static task wait_transfers(string what);
      logic [31:0] data;
      bit          err;
      int          tries;
      tries = 0;
      apb_read(ADDR_XFER, data, err);
      while (data[1:0] != 2'b00 && tries < 40) begin
        apb_read(ADDR_XFER, data, err);
        tries++;
      end
      if (data[1:0] != 2'b00)
        fail($sformatf("%s: XFER still %h after %0d reads", what, data, tries));
    endtask

    static task wait_clk(int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    static task wait_until(int unsigned cycle);
      while (now < cycle)
        @(negedge clk);
    endtask

    // ---------------------------------------------------------------------
    // Reference behaviour of the core for generated traffic, taken from the
    // interface specification: range gate, sidelobe mask, CFAR, 8-connected
    // regions, records, association, summaries and the error counters.

    static function void mask_and_detect(int beats, int line_number, int range, logic [31:0] setting, bit no_header);
      int width;
      int peak;
      int level;
      int alpha;
      int cells;
      int sum;
      int gated [0:255];
      width = beats * 8;
      level = setting[7:0];
      alpha = setting[15:8];
      peak = 0;
      for (int b = 0; b < 256; b++) begin
        gated[b] = (b < width && !no_header && line_number < range) ? int'(line_samples[b]) : 0;
        if (gated[b] > peak)
          peak = gated[b];
      end
      for (int b = 0; b < 256; b++)
        line_masked[b] = (gated[b] + level >= peak) ? byte'(gated[b]) : 8'd0;
      for (int b = 0; b < 256; b++) begin
        cells = 0;
        sum = 0;
        for (int j = b - 7; j <= b + 7; j++)
          if (j >= 0 && j < width && (j >= b + 2 || j <= b - 2)) begin
            cells++;
            sum += line_masked[j];
          end
        line_flags[b] = (b < width) && line_masked[b] != 0 && 16 * cells * int'(line_masked[b]) > alpha * sum;
      end
    endfunction

    static function logic [63:0] beat_of(int beat, bit use_mask);
      logic [63:0] data;
      for (int k = 0; k < 8; k++)
        data[8*k +: 8] = use_mask ? line_masked[8*beat + k] : line_samples[8*beat + k];
      return data;
    endfunction

    static function logic [7:0] detect_of(int beat);
      logic [7:0] flags;
      for (int k = 0; k < 8; k++)
        flags[k] = line_flags[8*beat + k];
      return flags;
    endfunction

    static function void model_core_reset();
      model_in_ping = 1'b0;
      model_ping_lost = 1'b0;
      model_lose_next = 1'b0;
      model_previous_valid = 1'b0;
      model_lost = 0;
      model_lost_before = 0;
      model_last_header = 16'd0;
      model_core_setting = CONFIG_DEFAULT;
      for (int k = 0; k < 8; k++)
        model_count[k] = 0;
      strays_driven = 0;
      pings_sent_seen = 0;
    endfunction

    static function logic [63:0] saturate(longint value, int bits, output bit flag);
      longint top;
      top = (longint'(1) << bits) - 1;
      flag = value > top;
      return flag ? 64'(top) : 64'(value);
    endfunction

    static function void model_close_ping();
      int          lines;
      int          regions;
      int          runs;
      int          spot;
      int          l;
      int          b;
      int          assoc;
      int          todo [$];
      bit          intensity_flag;
      bit          beam_flag;
      bit          range_flag;
      logic [63:0] intensity;
      logic [63:0] beam_moment;
      logic [63:0] range_moment;
      logic [63:0] summary;
      logic [31:0] w0;
      logic [31:0] w1;
      logic [31:0] w2;
      logic [31:0] w3;
      region_t     beat;

      if (model_ping_lost) begin
        model_previous_valid = 1'b0;
        return;
      end

      lines = (model_lines < PING_LINES) ? model_lines : PING_LINES;
      for (l = 0; l < lines; l++) begin
        for (b = 0; b < 256; b++)
          line_samples[b] = model_samples[l][b];
        mask_and_detect(model_beats[l], l, model_range, model_ping_setting, 1'b0);
        for (b = 0; b < 256; b++) begin
          model_detected[l][b] = line_flags[b];
          model_masked[l][b] = line_masked[b];
          model_label[l][b] = -1;
        end
      end

      // Regions are numbered in raster order of their first spot
      regions = 0;
      runs = 0;
      for (l = 0; l < lines; l++)
        for (b = 0; b < 256; b++) begin
          if (model_detected[l][b] && (b == 0 || !model_detected[l][b-1]))
            runs++;
          if (model_detected[l][b] && model_label[l][b] < 0) begin
            record_area[regions] = 0;
            record_intensity[regions] = 0;
            record_beam_sum[regions] = 0;
            record_line_sum[regions] = 0;
            record_beam_min[regions] = 255;
            record_beam_max[regions] = 0;
            record_line_first[regions] = l;
            record_line_last[regions] = 0;
            model_label[l][b] = regions;
            todo.push_back(l * 256 + b);
            while (todo.size() != 0) begin
              spot = todo.pop_front();
              record_area[regions]++;
              record_intensity[regions] += model_masked[spot / 256][spot % 256];
              record_beam_sum[regions] += spot % 256;
              record_line_sum[regions] += spot / 256;
              if (spot % 256 < record_beam_min[regions]) record_beam_min[regions] = spot % 256;
              if (spot % 256 > record_beam_max[regions]) record_beam_max[regions] = spot % 256;
              if (spot / 256 > record_line_last[regions]) record_line_last[regions] = spot / 256;
              for (int dl = -1; dl <= 1; dl++)
                for (int db = -1; db <= 1; db++)
                  if (spot / 256 + dl >= 0 && spot / 256 + dl < lines
                      && spot % 256 + db >= 0 && spot % 256 + db < 256
                      && model_detected[spot / 256 + dl][spot % 256 + db]
                      && model_label[spot / 256 + dl][spot % 256 + db] < 0) begin
                    model_label[spot / 256 + dl][spot % 256 + db] = regions;
                    todo.push_back((spot / 256 + dl) * 256 + spot % 256 + db);
                  end
            end
            regions++;
          end
        end

      if (region_exact) begin
        summary = 64'd0;
        summary[15:0] = model_ping_number;
        summary[24:16] = 9'(regions);
        summary[31:28] = (model_lost_before > 15) ? 4'd15 : 4'(model_lost_before);
        summary[47:32] = (runs > 65535) ? 16'hFFFF : 16'(runs);
        beat.zero = 3'd0;
        beat.last = (regions == 0);
        beat.data = summary;
        expected_region.push_back(beat);

        for (int r = 0; r < regions; r++) begin
          assoc = -1;
          if (model_previous_valid)
            for (int p = model_previous_count - 1; p >= 0; p--)
              if (record_beam_min[r] <= model_previous_beam_max[p] && model_previous_beam_min[p] <= record_beam_max[r]
                  && record_line_first[r] / 2 <= model_previous_line_last[p] / 2
                  && model_previous_line_first[p] / 2 <= record_line_last[r] / 2)
                assoc = p;
          beat.last = 1'b0;
          beat.data = 64'd0;
          beat.data[7:0] = 8'(r);
          beat.data[15:8] = (assoc < 0) ? 8'd0 : 8'(assoc);
          beat.data[16] = (assoc >= 0);
          beat.data[47:32] = model_ping_number;
          expected_region.push_back(beat);

          intensity = saturate(record_intensity[r], 23, intensity_flag);
          beam_moment = saturate(record_beam_sum[r], 23, beam_flag);
          range_moment = saturate(record_line_sum[r] - longint'(record_area[r]) * record_line_first[r], 22, range_flag);
          w0 = {6'd0, 9'(record_line_last[r]), 17'(record_area[r])};
          w1 = {8'(record_beam_min[r]), intensity_flag, intensity[22:0]};
          w2 = {8'(record_beam_max[r]), beam_flag, beam_moment[22:0]};
          w3 = {9'(record_line_first[r]), range_flag, range_moment[21:0]};
          beat.data = {w1, w0};
          expected_region.push_back(beat);
          beat.last = (r == regions - 1);
          beat.data = {w3, w2};
          expected_region.push_back(beat);
        end
      end
      model_previous_valid = 1'b1;
      model_previous_count = regions;
      for (int r = 0; r < regions; r++) begin
        model_previous_beam_min[r] = record_beam_min[r];
        model_previous_beam_max[r] = record_beam_max[r];
        model_previous_line_first[r] = record_line_first[r];
        model_previous_line_last[r] = record_line_last[r];
      end
    endfunction

    // A header at the cursor, which ends the open ping
    static function void model_header(logic [15:0] number, int range);
      logic [63:0] data;
      data = prng();
      data[8:0] = 9'(range);
      data[31:16] = number;
      stim_insert(cursor, KIND_HEADER, data);
      cursor++;
      if (model_lose_next) begin
        model_lost++;
        model_count[6]++;
      end
      if (model_in_ping)
        model_close_ping();
      model_in_ping = 1'b1;
      model_ping_lost = model_lose_next;
      model_lose_next = 1'b0;

      // Lost pings are reported by the next ping that sends a summary
      if (!model_ping_lost) begin
        model_lost_before = model_lost;
        model_lost = 0;
      end
      model_ping_number = number;
      model_last_header = number;
      model_range = range;
      model_ping_setting = model_core_setting;
      model_lines = 0;
    endfunction

    // The line in line_samples at the cursor, which then moves on by one line period
    static function void model_line(int beats, bit exact);
      int line_number;
      line_number = (model_lines > 511) ? 511 : model_lines;
      for (int k = 0; k < beats; k++)
        stim_insert(cursor + k, (k == 0) ? KIND_FIRST : KIND_BEAT, beat_of(k, 1'b0));
      if (beats < 32)
        model_count[0]++;
      if (!model_in_ping)
        model_count[3]++;
      if (model_in_ping && model_lines < PING_LINES) begin
        for (int b = 0; b < 256; b++)
          model_samples[model_lines][b] = line_samples[b];
        model_beats[model_lines] = beats;
      end
      if (exact) begin
        mask_and_detect(beats, line_number, model_range, model_ping_setting, !model_in_ping);
        for (int k = 0; k < beats; k++)
          expected_mask.push_back({32'(cursor + k + LATENCY), 7'd0, k == 0, detect_of(k), beat_of(k, 1'b1)});
      end
      if (model_in_ping)
        model_lines++;
      cursor += LINE_GAP;
    endfunction

    // A full line in line_samples at the cursor that the rate rule must drop
    static function void model_ignored_line();
      for (int k = 0; k < 32; k++)
        stim_insert(cursor + k, (k == 0) ? KIND_FIRST : KIND_BEAT, beat_of(k, 1'b0));
      model_count[2]++;
    endfunction

    // Background of weak samples with a few strong targets that move with the line
    static function void make_target_line(int line_number, int seed);
      int centre;
      for (int b = 0; b < 256; b++)
        line_samples[b] = byte'(prng() % 16);
      centre = 40 + (seed * 37) % 150 + 2 * line_number;
      for (int b = centre; b < centre + 6 && b < 256; b++)
        line_samples[b] = byte'(160 + prng() % 64);
      if (line_number % 4 < 2)
        for (int b = 200; b < 205; b++)
          line_samples[b] = byte'(170 + prng() % 50);
      if (seed % 3 == 0)
        for (int b = 10; b < 13; b++)
          line_samples[b] = byte'(190 + prng() % 40);
    endfunction

    static function void make_probe_line(int line_number);
      for (int b = 0; b < 256; b++)
        line_samples[b] = (line_number == 0) ? byte'(b) : byte'(prng());
    endfunction

    static function void advance_cursor(int lead);
      if (cursor < now + lead)
        cursor = now + lead;
    endfunction

    // A short ping of target lines, closed by the next header
    static task exact_ping(logic [15:0] number, int lines, int seed);
      advance_cursor(4);
      model_header(number, 511);
      cursor += 3;
      for (int l = 0; l < lines; l++) begin
        make_target_line(l, seed);
        model_line(32, 1'b1);
      end
    endtask

    static task drain_outputs(int idle_cycles);
      int guard;
      wait_until(cursor + LATENCY + 2);
      guard = 0;
      while ((expected_mask.size() != 0 || expected_region.size() != 0 || region_idle < idle_cycles)
             && guard < 40000) begin
        @(negedge clk);
        guard++;
      end
      if (expected_region.size() != 0)
        fail($sformatf("%0d region beats never came, next expected %h last %b",
                       expected_region.size(), expected_region[0].data, expected_region[0].last));
      expected_region.delete();
    endtask

    // Core status against the model, once the snapshot has caught up
    static task check_status(string what, bit check_ping);
      logic [31:0] data;
      bit          err;
      logic [7:0]  sticky;
      repeat (30) @(negedge pclk);
      sticky = 8'd0;
      for (int k = 0; k < 8; k++) begin
        sticky[k] = (model_count[k] != 0);
        expect_read(ADDR_COUNT + 12'(4 * k), 32'(model_count[k]), 1'b0, $sformatf("%s COUNT[%0d]", what, k));
      end
      apb_read(ADDR_STATUS, data, err);
      if (err || data[7:0] !== sticky || data[10:8] !== 3'b100)
        fail($sformatf("%s: STATUS %h, expected sticky bits %h, idle, snapshot valid", what, data, sticky));
      if (check_ping)
        expect_read(ADDR_PING, {16'(pings_sent_seen), model_last_header}, 1'b0, {what, " PING"});
    endtask

    // ---------------------------------------------------------------------
    // Start of every run: both resets at once, then wait for the synchronizers

    static task initial_reset();
      #(PRESET_MIN_NS);
      presetn = 1'b1;
      #(RST_MIN_NS - PRESET_MIN_NS);
      rst_n = 1'b1;
      repeat (4) @(posedge pclk);
      apb_live = 1'b1;
      repeat (8) @(posedge pclk);
      @(negedge clk);
      core_live = 1'b1;
      model_core_reset();
    endtask

    static function void finish_run();
      close_output_line();
      $display("%s: %0d mask beats, %0d region beats and %0d APB transfers checked",
               test_name, mask_index, region_index, apb_completed);
      if (fails == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d failures", test_name, fails);
      $finish;
    endfunction

    // ---------------------------------------------------------------------
    // Runs driven by a case of tests/cases

    static function bit file_present(string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
        return 1'b0;
      end
      $fclose(fd);
      return 1'b1;
    endfunction

    static function bit load_case(string name);
      string dir;
      dir = {"tests/cases/", name, "/"};
      if (!file_present({dir, "final.hex"}) || !file_present({dir, "stim.hex"})
          || !file_present({dir, "mask.hex"}) || !file_present({dir, "region.hex"}))
        return 1'b0;
      $readmemh({dir, "final.hex"}, case_final);
      case_stim_words = case_final[11];
      case_mask_words = case_final[12];
      case_region_words = case_final[13];
      if (case_stim_words < 1 || case_stim_words > STIM_WORDS || case_mask_words > MASK_WORDS
          || case_region_words > REGION_WORDS) begin
        fail($sformatf("case %s: word counts %0d %0d %0d out of range",
                       name, case_stim_words, case_mask_words, case_region_words));
        return 1'b0;
      end
      $readmemh({dir, "stim.hex"}, case_stim, 0, case_stim_words - 1);
      if (case_mask_words > 0)
        $readmemh({dir, "mask.hex"}, case_mask, 0, case_mask_words - 1);
      if (case_region_words > 0)
        $readmemh({dir, "region.hex"}, case_region, 0, case_region_words - 1);
      if (case_stim[case_stim_words - 1][71:64] != KIND_END) begin
        fail($sformatf("case %s: stimulus does not end with an end event", name));
        return 1'b0;
      end
      for (int i = 1; i < case_stim_words; i++)
        if (case_stim[i][103:72] < case_stim[i-1][103:72]) begin
          fail($sformatf("case %s: stimulus word %0d out of time order", name, i));
          return 1'b0;
        end
      return 1'b1;
    endfunction

    static task run_case(string name);
      int          stim_words;
      int          mask_words;
      int          region_words;
      int unsigned base;
      logic [31:0] checks;
      logic [31:0] data;
      bit          err;
      bit          counters_exact;
      logic [7:0]  sticky;
      int          guard;
      int          counts [0:7];
      int          open_runs;

      if (!load_case(name))
        return;
      checks = case_final[0];
      stim_words = case_stim_words;
      mask_words = case_mask_words;
      region_words = case_region_words;

      mask_exact = checks[2];
      region_exact = checks[0];
      counters_exact = checks[1];

      // Cycle 0 of the case
      base = now + 2;
      cycle_base = base;
      for (int i = 0; i < stim_words; i++)
        stimulus.push_back({32'(base + case_stim[i][103:72]), case_stim[i][71:64], case_stim[i][63:0]});
      if (mask_exact)
        for (int i = 0; i < mask_words; i++)
          expected_mask.push_back({32'(base + case_mask[i][111:80]), case_mask[i][79:0]});
      if (region_exact)
        for (int i = 0; i < region_words; i++)
          expected_region.push_back(case_region[i]);
      watchdog = base + case_stim[stim_words - 1][103:72] + 400000;

      while (!stim_end_seen)
        @(negedge clk);
      wait_clk(LATENCY + 40);
      if (expected_mask.size() != 0)
        fail($sformatf("case %s: %0d mask beats never came", name, expected_mask.size()));

      // Records of the last ping leave after its close. We wait for an idle
      // stream of twice the longest close before taking the stream as done.
      guard = 0;
      while (((region_exact && expected_region.size() != 0) || region_idle < 12000) && guard < 300000) begin
        @(negedge clk);
        guard++;
      end
      if (expected_region.size() != 0)
        fail($sformatf("case %s: %0d region beats never came, next expected last %b data %h",
                       name, expected_region.size(), expected_region[0].last, expected_region[0].data));
      if (ping_beat != 0)
        fail($sformatf("case %s: region stream stopped inside a ping, at beat %0d of %0d",
                       name, ping_beat, ping_beats));

      // Final registers
      repeat (30) @(negedge pclk);
      apb_read(ADDR_STATUS, data, err);
      if (err || data[10:8] !== 3'b100)
        fail($sformatf("case %s: STATUS %h at the end, expected idle with a valid snapshot", name, data));
      sticky = data[7:0];
      if (counters_exact && sticky !== case_final[1][7:0])
        fail($sformatf("case %s: STATUS sticky bits %h, expected %h", name, sticky, case_final[1][7:0]));
      for (int k = 0; k < 8; k++) begin
        apb_read(ADDR_COUNT + 12'(4 * k), data, err);
        counts[k] = data[15:0];
        if (err || data[31:16] != 16'd0)
          fail($sformatf("case %s: COUNT[%0d] read %h pslverr %b", name, k, data, err));
        if (counters_exact && data !== case_final[2 + k])
          fail($sformatf("case %s: COUNT[%0d] is %0d, expected %0d", name, k, data, case_final[2 + k]));
        if (sticky[k] !== (data != 32'd0))
          fail($sformatf("case %s: sticky bit %0d is %b with COUNT[%0d] %0d", name, k, sticky[k], k, data));
      end

      // Every dropped run of a sent ping counts in RUN_DROP or LABEL_FULL.
      // Lost pings and a cleared count leave no total to compare with.
      open_runs = 0;
      for (int i = 0; i < ping_runs.size(); i++)
        open_runs += ping_runs[i];
      if (!clear_seen && counts[6] == 0 && open_runs == 0 && counts[4] + counts[5] != summary_drops)
        fail($sformatf("case %s: RUN_DROP %0d and LABEL_FULL %0d, the summaries dropped %0d runs",
                       name, counts[4], counts[5], summary_drops));
      $display("%s: %0d runs dropped in the summaries, RUN_DROP %0d, LABEL_FULL %0d",
               name, summary_drops, counts[4], counts[5]);

      apb_read(ADDR_PING, data, err);
      if (counters_exact && data !== case_final[10])
        fail($sformatf("case %s: PING %h, expected %h", name, data, case_final[10]));
      if (!clear_seen && data[31:16] != 16'(pings_sent_seen))
        fail($sformatf("case %s: PING shows %0d pings sent, the region stream carried %0d summaries",
                       name, data[31:16], pings_sent_seen));

      if (name == "workload") begin
        close_output_line();
        $display("FIGURE line_cycles %0d", line_cycles_max);
        $display("FIGURE mask_latency_cycles %0d", latency_max);
      end
      if (name == "fill")
        check_fill(counts[4]);
      if (name == "headed")
        check_headed(counts[4]);
    endtask

    // Figures of the fill case, from the specification alone. Its lines come
    // at the legal rate, so no run may be dropped: the first ping is one
    // region of 2 x 128 + 256 cells from 257 runs, and the second carries
    // 12 full rows and 12 combs. The third is a comb, the line of four runs
    // in its last beat and 20 combs (128 + 4 + 20 x 128 runs). Each of the
    // six pings after it has four combs, four full rows, a comb and the
    // line of four runs (5 x 128 + 4 + 4 runs), and every header but the
    // first sits between two lines.
    static function void check_fill_summary(int place, int runs, int regions);
      logic [63:0] summary;
      if (summaries_seen.size() <= place) begin
        fail($sformatf("fill: summary %0d never came", place));
        return;
      end
      summary = summaries_seen[place];
      $display("fill: ping %h has %0d regions, %0d labeled and %0d dropped runs, drop flags %b%b",
               summary[15:0], summary[24:16], summary[47:32], summary[63:48], summary[26], summary[25]);
      if (summary[47:32] != 16'(runs) || summary[63:48] != 16'd0 || summary[26:25] != 2'b00)
        fail($sformatf("fill: ping %h has %0d labeled and %0d dropped runs with drop flags %b%b, expected %0d and 0 with none",
                       summary[15:0], summary[47:32], summary[63:48], summary[26], summary[25], runs));
      if (regions != 0 && summary[24:16] != 9'(regions))
        fail($sformatf("fill: ping %h has %0d regions, expected %0d", summary[15:0], summary[24:16], regions));
    endfunction

    static function void check_fill(int run_drops);
      int areas[$];
      check_fill_summary(0, 257, 1);
      check_fill_summary(1, 1548, 0);
      check_fill_summary(2, 2692, 1);
      for (int place = 3; place < 9; place++)
        check_fill_summary(place, 648, 1);
      if (summaries_seen.size() != 9)
        fail($sformatf("fill: %0d summaries, expected 9", summaries_seen.size()));
      foreach (area_pings[i])
        if (area_pings[i] == 0)
          areas.push_back(areas_seen[i]);
      if (areas.size() != 1 || areas[0] != 512)
        fail($sformatf("fill: the first ping sent %0d region records, the first of area %0d, expected one of area 512",
                       areas.size(), (areas.size() != 0) ? areas[0] : 0));
      if (run_drops != 0)
        fail($sformatf("fill: RUN_DROP is %0d, expected 0", run_drops));
    endfunction

    // Figures of the headed case, from the specification alone. Ping A is a
    // comb of the even beams and a full row, one region of 128 + 256 cells
    // from 129 runs. Its successor's header sits in the gap after the full
    // row, and ping B is three combs of the even beams one line every 128
    // cycles, which is legal input, so none of its 384 one-beam runs may be
    // dropped and they form 128 regions of three cells.
    static function void check_headed_summary(int place, int runs, int regions);
      logic [63:0] summary;
      if (summaries_seen.size() <= place) begin
        fail($sformatf("headed: summary %0d never came", place));
        return;
      end
      summary = summaries_seen[place];
      $display("headed: ping %h has %0d regions, %0d labeled and %0d dropped runs, drop flags %b%b",
               summary[15:0], summary[24:16], summary[47:32], summary[63:48], summary[26], summary[25]);
      if (summary[47:32] != 16'(runs) || summary[63:48] != 16'd0 || summary[26:25] != 2'b00)
        fail($sformatf("headed: ping %h has %0d labeled and %0d dropped runs with drop flags %b%b, expected %0d and 0 with none",
                       summary[15:0], summary[47:32], summary[63:48], summary[26], summary[25], runs));
      if (summary[24:16] != 9'(regions))
        fail($sformatf("headed: ping %h has %0d regions, expected %0d", summary[15:0], summary[24:16], regions));
    endfunction

    static function void check_headed(int run_drops);
      int first_areas[$];
      int second_areas[$];
      check_headed_summary(0, 129, 1);
      check_headed_summary(1, 384, 128);
      if (summaries_seen.size() != 2)
        fail($sformatf("headed: %0d summaries, expected 2", summaries_seen.size()));
      foreach (area_pings[i])
        if (area_pings[i] == 0)
          first_areas.push_back(areas_seen[i]);
        else if (area_pings[i] == 1)
          second_areas.push_back(areas_seen[i]);
      if (first_areas.size() != 1 || first_areas[0] != 384)
        fail($sformatf("headed: ping A sent %0d region records, the first of area %0d, expected one of area 384",
                       first_areas.size(), (first_areas.size() != 0) ? first_areas[0] : 0));
      foreach (second_areas[i])
        if (second_areas[i] != 3) begin
          fail($sformatf("headed: region %0d of ping B has area %0d, expected 3", i, second_areas[i]));
          break;
        end
      if (run_drops != 0)
        fail($sformatf("headed: RUN_DROP is %0d, expected 0", run_drops));
    endfunction

    // Reads STATUS, OVERRUN and PING at each read point of a case, until its
    // stimulus ends
    static task read_at_points();
      logic [31:0] data;
      bit          err;
      while (!stim_end_seen || read_points.size() != 0) begin
        if (read_points.size() == 0) begin
          @(negedge clk);
          continue;
        end
        void'(read_points.pop_front());
        apb_read(ADDR_STATUS, data, err);
        point_status.push_back(data);
        apb_read(ADDR_COUNT + 12'(4 * 6), data, err);
        point_overrun.push_back(data);
        apb_read(ADDR_PING, data, err);
        point_ping.push_back(data);
      end
    endtask

    static task run_header_burst();
      fork
        run_case("header_burst");
        read_at_points();
      join
      check_header_burst();
    endtask

    // Figures of the header burst case, from the specification alone. Each
    // episode is ping A, a comb and a full row (one region of 128 + 256
    // cells from 129 runs), then k headers four cycles apart and three
    // combs after the last. Ping A+1 has no line and sends an empty
    // summary. Pings A+2 to A+k each find their half busy, because the
    // ping before them closes, so they are lost and their combs dropped.
    // Ping A+k+1 is a full row and a comb again and its summary counts
    // the k-1 lost pings. Episode 1 has k = 5 from ping 4B00, episode 2
    // k = 8 from ping 4B10.
    static function void check_burst_summary(int place, logic [15:0] number, int runs, int regions, int lost);
      logic [63:0] summary;
      if (summaries_seen.size() <= place) begin
        fail($sformatf("header_burst: summary %0d never came", place));
        return;
      end
      summary = summaries_seen[place];
      $display("header_burst: ping %h has %0d regions, %0d labeled and %0d dropped runs, %0d pings lost before it",
               summary[15:0], summary[24:16], summary[47:32], summary[63:48], summary[31:28]);
      if (summary[15:0] != number)
        fail($sformatf("header_burst: summary %0d is of ping %h, expected %h", place, summary[15:0], number));
      if (summary[47:32] != 16'(runs) || summary[63:48] != 16'd0 || summary[26:25] != 2'b00)
        fail($sformatf("header_burst: ping %h has %0d labeled and %0d dropped runs with drop flags %b%b, expected %0d and 0 with none",
                       summary[15:0], summary[47:32], summary[63:48], summary[26], summary[25], runs));
      if (summary[24:16] != 9'(regions))
        fail($sformatf("header_burst: ping %h has %0d regions, expected %0d", summary[15:0], summary[24:16], regions));
      if (summary[31:28] != 4'(lost))
        fail($sformatf("header_burst: ping %h counts %0d lost pings before it, expected %0d",
                       summary[15:0], summary[31:28], lost));
    endfunction

    static function void check_burst_point(int place, int overrun, int sent, logic [15:0] last);
      if (point_status.size() <= place) begin
        fail($sformatf("header_burst: status read %0d never came", place));
        return;
      end
      $display("header_burst: read %0d shows STATUS %h, OVERRUN %0d, PING %h",
               place, point_status[place], point_overrun[place], point_ping[place]);
      if (point_status[place][10:0] !== 11'h440)
        fail($sformatf("header_burst: read %0d shows STATUS %h, expected OVERRUN alone, idle, snapshot valid",
                       place, point_status[place]));
      if (point_overrun[place] !== 32'(overrun))
        fail($sformatf("header_burst: read %0d shows OVERRUN %0d, expected %0d", place, point_overrun[place], overrun));
      if (point_ping[place] !== {16'(sent), last})
        fail($sformatf("header_burst: read %0d shows PING %h, expected %h", place, point_ping[place], {16'(sent), last}));
    endfunction

    static function void check_header_burst();
      int areas[$];
      bit found[$];
      check_burst_summary(0, 16'h4B00, 129, 1, 0);
      check_burst_summary(1, 16'h4B01, 0, 0, 0);
      check_burst_summary(2, 16'h4B06, 129, 1, 4);
      check_burst_summary(3, 16'h4B10, 129, 1, 0);
      check_burst_summary(4, 16'h4B11, 0, 0, 0);
      check_burst_summary(5, 16'h4B19, 129, 1, 7);
      if (summaries_seen.size() != 6)
        fail($sformatf("header_burst: %0d summaries, expected 6", summaries_seen.size()));
      check_burst_point(0, 4, 2, 16'h4B06);
      check_burst_point(1, 11, 5, 16'h4B19);
      if (point_status.size() != 2)
        fail($sformatf("header_burst: %0d status reads, expected 2", point_status.size()));

      // One region of 384 cells in each ping with lines, and none after a
      // lost ping associates
      foreach (area_pings[i]) begin
        areas.push_back(areas_seen[i]);
        found.push_back(associations_seen[i]);
      end
      if (areas.size() != 4)
        fail($sformatf("header_burst: %0d region records, expected 4", areas.size()));
      foreach (areas[i])
        if (areas[i] != 384)
          fail($sformatf("header_burst: region record %0d has area %0d, expected 384", i, areas[i]));
      if (found.size() == 4 && (found[1] || found[3]))
        fail("header_burst: a region of the ping after a lost ping is associated");
    endfunction

    // Replays a case up to its second header, which closes the first ping.
    // The outcome is exact only on a core fresh from rst_n.
    static task replay_case_start(string name);
      int unsigned base;
      int unsigned cutoff;
      int          headers;
      int          i;

      if (!load_case(name))
        return;
      headers = 0;
      cutoff = 0;
      for (i = 0; i < case_stim_words && headers < 2; i++)
        if (case_stim[i][71:64] == KIND_HEADER) begin
          headers++;
          cutoff = case_stim[i][103:72];
          model_ping_number = case_stim[i][31:16];
        end
      if (headers < 2) begin
        fail($sformatf("case %s has fewer than two headers", name));
        return;
      end

      advance_cursor(4);
      base = cursor;
      cycle_base = base;
      for (i = 0; i < case_stim_words && case_stim[i][103:72] <= cutoff; i++) begin
        if (case_stim[i][71:64] == KIND_CONFIG)
          model_core_setting = case_stim[i][31:0];
        if (case_stim[i][71:64] != KIND_END)
          stimulus.push_back({32'(base + case_stim[i][103:72]), case_stim[i][71:64], case_stim[i][63:0]});
      end
      for (i = 0; i < case_mask_words && case_mask[i][111:80] < cutoff + LATENCY; i++)
        expected_mask.push_back({32'(base + case_mask[i][111:80]), case_mask[i][79:0]});
      for (i = 0; i < case_region_words; i++) begin
        expected_region.push_back(case_region[i]);
        if (case_region[i][64])
          break;
      end

      // The second header leaves an empty ping open
      model_in_ping = 1'b1;
      model_ping_lost = 1'b0;
      model_lines = 0;
      model_last_header = model_ping_number;
      cursor = base + cutoff + 1;
      drain_outputs(300);
      cycle_base = 0;
    endtask

    // ---------------------------------------------------------------------
    // Register map

    static task run_apb();
      int unsigned rate_start;
      logic [31:0] data;
      bit          err;
      int          ids [0:15];
      logic [11:0] unmapped [0:6];

      repeat (30) @(negedge pclk);
      expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID");
      expect_read(12'h003, ID_VALUE, 1'b0, "ID with address bits 1:0 set");
      expect_read(ADDR_CONFIG, CONFIG_DEFAULT, 1'b0, "CONFIG after reset");
      expect_read(ADDR_XFER, 32'd0, 1'b0, "XFER after reset");
      expect_read(ADDR_STATUS, 32'h0000_0400, 1'b0, "STATUS after reset");
      expect_read(ADDR_PING, 32'd0, 1'b0, "PING after reset");
      for (int k = 0; k < 8; k++)
        expect_read(ADDR_COUNT + 12'(4 * k), 32'd0, 1'b0, $sformatf("COUNT[%0d] after reset", k));

      // CONFIG holds 16 bits, and a write is sent to the core
      expect_write(ADDR_CONFIG, 32'hA5A5_C3E7, 1'b0, "CONFIG");
      expect_read(ADDR_XFER, 32'h0000_0001, 1'b0, "XFER just after a CONFIG write");
      expect_read(ADDR_CONFIG, 32'h0000_C3E7, 1'b0, "CONFIG reserved bits");
      wait_transfers("CONFIG write");
      expect_write(ADDR_CONFIG + 12'h002, CONFIG_A, 1'b0, "CONFIG with address bits 1:0 set");
      expect_read(ADDR_CONFIG, CONFIG_A, 1'b0, "CONFIG readback");
      wait_transfers("CONFIG write");
      model_core_setting = CONFIG_A;

      // Read-only registers and unmapped addresses refuse writes and change nothing
      expect_write(ADDR_ID, 32'h0, 1'b1, "write to ID");
      expect_write(ADDR_XFER, 32'hFFFF_FFFF, 1'b1, "write to XFER");
      expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
      expect_write(ADDR_PING, 32'hFFFF_FFFF, 1'b1, "write to PING");
      for (int k = 0; k < 8; k++)
        expect_write(ADDR_COUNT + 12'(4 * k), 32'hFFFF, 1'b1, $sformatf("write to COUNT[%0d]", k));
      unmapped = '{12'h018, 12'h01C, 12'h040, 12'h104, 12'h404, 12'h804, 12'hFFC};
      for (int i = 0; i < 7; i++) begin
        expect_read(unmapped[i], 32'd0, 1'b1, "unmapped read");
        expect_write(unmapped[i], 32'h0000_1111, 1'b1, "unmapped write");
      end
      expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after writes");
      expect_read(ADDR_CONFIG, CONFIG_A, 1'b0, "CONFIG after refused writes");
      expect_read(ADDR_XFER, 32'd0, 1'b0, "XFER after refused writes");

      // Back-to-back transfers with no idle cycle between them
      for (int i = 0; i < 16; i++)
        if (i % 4 == 3)
          ids[i] = apb_post(1'b1, ADDR_CONFIG, CONFIG_A);
        else
          ids[i] = apb_post(1'b0, (i % 2 == 0) ? ADDR_ID : ADDR_CONFIG, 32'd0);
      for (int i = 0; i < 16; i++) begin
        apb_collect(ids[i], data, err);
        if (err || (i % 4 != 3 && data !== ((i % 2 == 0) ? ID_VALUE : CONFIG_A)))
          fail($sformatf("back-to-back transfer %0d gave %h pslverr %b", i, data, err));
      end
      wait_transfers("back-to-back CONFIG writes");

      // Errors from the beam stream: a stray beat, a short line before the first header
      advance_cursor(4);
      stim_insert(cursor, KIND_STRAY, prng());
      model_count[1]++;
      cursor += 8;
      make_target_line(0, 1);
      model_line(12, 1'b1);
      model_header(16'h1234, 511);
      cursor += 3;
      for (int l = 0; l < 3; l++) begin
        make_target_line(l, 2);
        model_line(32, 1'b1);
      end

      // Rate limit: a line 34 cycles after the line two before is dropped, one 35 cycles after is taken
      for (int gap = 34; gap <= 35; gap++) begin
        rate_start = cursor;
        make_target_line(gap - 31, 2);
        model_line(10, 1'b1);
        cursor = rate_start + 17;
        make_target_line(gap - 30, 2);
        model_line(10, 1'b1);
        cursor = rate_start + gap;
        make_target_line(gap - 29, 2);
        if (gap == 34)
          model_ignored_line();
        else
          model_line(32, 1'b1);
        cursor = rate_start + gap + LINE_GAP;
      end
      wait_until(cursor);
      check_status("after a stray beat, short lines and the rate limit", 1'b1);

      // The next header ends the ping, which is then sent
      advance_cursor(4);
      model_header(16'h1235, 2);
      cursor += 3;
      for (int l = 0; l < 4; l++) begin
        make_target_line(l, 3);
        model_line(32, 1'b1);
      end
      drain_outputs(200);
      check_status("after one ping", 1'b1);

      // Counters saturate: a stray beat in every cycle for longer than COUNT holds
      strays_driven = 0;
      advance_cursor(4);
      wait_until(cursor);
      stray_period = 1;
      wait_clk(65600);
      stray_period = 0;
      model_count[1] += strays_driven;
      if (model_count[1] > 16'hFFFF)
        model_count[1] = 16'hFFFF;
      check_status("after COUNT[1] saturated", 1'b1);

      // CLEAR empties the sticky bits and counters of the core
      expect_write(ADDR_CONTROL, 32'd1, 1'b0, "CONTROL CLEAR");
      expect_read(ADDR_XFER, 32'h0000_0002, 1'b0, "XFER just after CLEAR");
      wait_transfers("CLEAR");
      for (int k = 0; k < 8; k++)
        model_count[k] = 0;
      check_status("after CLEAR", 1'b0);
      expect_write(ADDR_CONTROL, 32'd0, 1'b0, "CONTROL without CLEAR");
      expect_read(ADDR_CONFIG, CONFIG_A, 1'b0, "CONFIG after CLEAR");
    endtask

    // ---------------------------------------------------------------------
    // Resets alone and together, mid-traffic, at their shortest length

    static task core_reset_now();
      rst_n = 1'b0;
      rst_n_fall_time = $realtime;

      // Outputs from this cycle on are lost, and scheduled beats are dropped
      while (expected_mask.size() != 0 && expected_mask[expected_mask.size() - 1].cycle >= now)
        void'(expected_mask.pop_back());
      for (int i = stimulus.size() - 1; i >= 0; i--)
        if (stimulus[i].kind <= KIND_STRAY)
          stimulus.delete(i);
      expected_region.delete();
      model_core_reset();
      forget_pings();

      // Beats while rst_n is low must be ignored. They end well before the
      // shortest rst_n does.
      cursor = now + 1;
      stim_insert(cursor, KIND_HEADER, {prng()} & 64'hFFFF_FFFF_FFFF_FE00);
      make_target_line(0, 5);
      for (int k = 0; k < 4; k++)
        stim_insert(cursor + 1 + k, (k == 0) ? KIND_FIRST : KIND_BEAT, beat_of(k, 1'b0));
    endtask

    // A header in the first cycle after rst_n ends, which must be ignored
    static function void header_after_core_reset();
      int unsigned first;
      first = clk ? now : now + 1;
      stim_insert(first, KIND_HEADER, {32'd0, 16'hDEAD, 16'd0});
      cursor = first + 8;
    endfunction

    static task apb_reset_now();
      presetn = 1'b0;
      presetn_fall_time = $realtime;
    endtask

    // Reads back to back while traffic_on is set. ID and CONFIG hold through
    // rst_n. STATUS shows reset values whenever its snapshot is not valid.
    // Only a read whose response was loaded at the first pclk edge after
    // rst_n fell may still show the last snapshot beside the core reset bit.
    static task apb_traffic(logic [31:0] config_value, output int reset_seen, output int stale_seen);
      logic [31:0] data;
      bit          err;
      int          turn;
      int          id;
      reset_seen = 0;
      stale_seen = 0;
      turn = 0;
      while (traffic_on) begin
        if (turn % 2 == 0) begin
          id = apb_post(1'b0, ADDR_STATUS, 32'd0);
          apb_collect(id, data, err);
          if (err || data[31:11] != 21'd0 || (!data[10] && data[8:0] != 9'd0))
            fail($sformatf("STATUS under APB traffic is %h pslverr %b", data, err));
          if (data[9])
            reset_seen++;
          if (data[9] && data[10]) begin
            stale_seen++;
            if (apb_result_core_edges[id] != 1)
              fail($sformatf("STATUS %h under APB traffic, loaded %0d pclk edges after rst_n fell",
                             data, apb_result_core_edges[id]));
          end
        end else if (turn % 6 == 1)
          expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID under APB traffic");
        else if (turn % 6 == 3)
          expect_read(ADDR_CONFIG, config_value, 1'b0, "CONFIG under APB traffic");
        else begin
          apb_read(ADDR_XFER, data, err);
          if (err || data[31:2] != 30'd0)
            fail($sformatf("XFER under APB traffic is %h pslverr %b", data, err));
        end
        turn++;
      end
    endtask

    static task run_resets();
      logic [31:0] data;
      bit          err;
      int          id_during;
      int          id_first;
      int          seed;
      int          start;
      int          reset_seen;
      int          stale_seen;
      int unsigned first_edge;

      // The run starts from random register and memory contents. A netlist
      // run may start from all ones instead, which is as good here.
      seed = 0;
      start = 0;
      void'($value$plusargs("verilator+seed+%d", seed));
      void'($value$plusargs("verilator+rand+reset+%d", start));
      if (start == 0)
        fail("the run needs a start state other than zeros (+verilator+rand+reset+2)");
      $display("resets: start state %0d (2 random, 1 all ones), seed %0d", start, seed);

      // Both resets were at their shortest from the first instant, and a ping
      // must then come out exactly
      exact_ping(16'h0100, 3, 1);
      exact_ping(16'h0101, 3, 2);
      drain_outputs(200);
      check_status("after the first reset", 1'b1);

      expect_write(ADDR_CONFIG, CONFIG_A, 1'b0, "CONFIG");
      wait_transfers("CONFIG before presetn");
      model_core_setting = CONFIG_A;
      advance_cursor(4);
      stim_insert(cursor, KIND_STRAY, prng());
      model_count[1]++;
      cursor += 2;

      // presetn alone while lines and records flow and a read is in its access phase
      exact_ping(16'h0102, 5, 3);
      wait_until(cursor - 4 * LINE_GAP + 20);
      @(posedge pclk);
      id_during = apb_post(1'b0, ADDR_ID, 32'd0);
      @(posedge pclk);
      #13.7;
      apb_reset_now();
      #(PRESET_MIN_NS);
      presetn = 1'b1;
      id_first = apb_post(1'b0, ADDR_CONFIG, 32'd0);
      apb_collect(id_during, data, err);
      if (data !== ID_VALUE || err)
        fail($sformatf("read of ID across presetn gave %h pslverr %b", data, err));
      apb_collect(id_first, data, err);
      if (data !== CONFIG_DEFAULT || err)
        fail($sformatf("first read after presetn gave CONFIG %h pslverr %b", data, err));
      wait_transfers("default CONFIG after presetn");
      wait_until(cursor);
      model_core_setting = CONFIG_DEFAULT;
      exact_ping(16'h0103, 3, 4);
      drain_outputs(200);
      check_status("after presetn alone", 1'b1);

      // presetn alone with a CONFIG write held over it. The write completes
      // after the release, and the core ends with the written value.
      exact_ping(16'h0110, 4, 13);
      wait_until(cursor - 3 * LINE_GAP + 20);
      @(posedge pclk);
      id_during = apb_post(1'b1, ADDR_CONFIG, CONFIG_B);
      @(posedge pclk);
      #13.7;
      apb_reset_now();
      #(PRESET_MIN_NS);
      presetn = 1'b1;
      apb_collect(id_during, data, err);
      if (err || apb_result_waits[id_during] == 0)
        fail($sformatf("CONFIG write held over presetn gave pslverr %b after %0d wait states",
                       err, apb_result_waits[id_during]));
      expect_read(ADDR_CONFIG, CONFIG_B, 1'b0, "CONFIG written across presetn");
      wait_transfers("CONFIG written across presetn");
      wait_until(cursor);
      model_core_setting = CONFIG_B;

      // presetn alone on an idle bus, twice: a read set up in the first pclk
      // cycle after the release waits, and one set up after the second pclk
      // edge is answered without wait states
      exact_ping(16'h0111, 4, 14);
      wait_until(cursor - 3 * LINE_GAP + 20);
      @(negedge pclk);
      #5.0;
      apb_reset_now();
      #(PRESET_MIN_NS);
      presetn = 1'b1;
      id_first = apb_post(1'b0, ADDR_ID, 32'd0);
      apb_collect(id_first, data, err);
      if (data !== ID_VALUE || err || apb_result_waits[id_first] == 0)
        fail($sformatf("read in the first pclk cycle after presetn gave %h pslverr %b after %0d wait states",
                       data, err, apb_result_waits[id_first]));
      @(negedge pclk);
      #5.0;
      apb_reset_now();
      #(PRESET_MIN_NS);
      presetn = 1'b1;
      repeat (2) @(posedge pclk);
      id_first = apb_post(1'b0, ADDR_CONFIG, 32'd0);
      apb_collect(id_first, data, err);
      if (data !== CONFIG_DEFAULT || err || apb_result_waits[id_first] != 0)
        fail($sformatf("earliest read after presetn gave %h pslverr %b after %0d wait states",
                       data, err, apb_result_waits[id_first]));
      wait_transfers("default CONFIG after presetn on an idle bus");
      wait_until(cursor);
      model_core_setting = CONFIG_DEFAULT;
      exact_ping(16'h0112, 3, 15);
      drain_outputs(200);
      check_status("after presetn with a write held over it and on an idle bus", 1'b1);

      // rst_n alone while lines flow and a record beat waits for ready
      expect_write(ADDR_CONFIG, CONFIG_B, 1'b0, "CONFIG");
      wait_transfers("CONFIG before rst_n");
      model_core_setting = CONFIG_B;
      exact_ping(16'h0104, 4, 6);
      stim_insert(cursor - 4 * LINE_GAP + 2, KIND_READY, 64'd0);
      wait_until(cursor - 2 * LINE_GAP + 10);
      if (region_valid !== 1'b1)
        fail("no record beat was waiting when rst_n was asserted");
      @(posedge clk);
      #(clk_period * 0.3);
      core_reset_now();
      #(RST_MIN_NS / 2.0);
      id_during = apb_post(1'b0, ADDR_STATUS, 32'd0);
      #(RST_MIN_NS / 2.0);
      rst_n = 1'b1;
      id_first = apb_post(1'b0, ADDR_STATUS, 32'd0);
      header_after_core_reset();
      stim_insert(cursor, KIND_READY, 64'd1);
      apb_collect(id_during, data, err);
      if (data[10:0] !== 11'h200 || err)
        fail($sformatf("STATUS during rst_n is %h, expected core in reset with reset values", data));
      apb_collect(id_first, data, err);
      if (data[8:0] !== 9'd0 || data[10] !== 1'b0 || err)
        fail($sformatf("STATUS in the first cycle after rst_n is %h, expected reset values", data));
      expect_read(ADDR_CONFIG, CONFIG_B, 1'b0, "CONFIG kept through rst_n");
      wait_clk(20);

      // A line before the first header, then the configuration transfer
      advance_cursor(4);
      make_target_line(0, 7);
      model_line(32, 1'b1);
      wait_clk(300);
      model_core_setting = CONFIG_B;
      exact_ping(16'h0200, 3, 8);
      exact_ping(16'h0201, 2, 9);
      drain_outputs(200);
      check_status("after rst_n alone", 1'b1);

      // rst_n alone in mid-ping while reads run back to back. A beat in each
      // of the first two clk cycles after the release is ignored, and a
      // header in the third is taken, with the default settings because the
      // restarted transfer has not arrived yet.
      exact_ping(16'h0120, 4, 16);
      wait_until(cursor - 2 * LINE_GAP + 10);
      traffic_on = 1'b1;
      fork
        apb_traffic(CONFIG_B, reset_seen, stale_seen);
        begin
          @(posedge clk);
          #(clk_period * 0.1);
          core_reset_now();
          #(RST_MIN_NS);
          rst_n = 1'b1;
          first_edge = now;
          make_target_line(0, 17);
          if (clk)
            stim_insert(first_edge, KIND_FIRST, beat_of(0, 1'b0));
          stim_insert(first_edge + 1, KIND_HEADER, {32'd0, 16'hDEAD, 16'd0});
          cursor = first_edge + 2;
          model_header(16'h0121, 511);
          cursor += 3;
          for (int l = 0; l < 3; l++) begin
            make_target_line(l, 17);
            model_line(32, 1'b1);
          end
          wait_until(cursor);
          traffic_on = 1'b0;
        end
      join
      if (reset_seen == 0)
        fail("no STATUS read under APB traffic showed the core in reset");
      $display("resets: %0d STATUS reads under APB traffic saw the core in reset, %0d of them the last snapshot",
               reset_seen, stale_seen);
      wait_transfers("CONFIG after rst_n under APB traffic");
      model_core_setting = CONFIG_B;
      exact_ping(16'h0122, 2, 18);
      drain_outputs(200);
      check_status("after rst_n under APB traffic", 1'b1);

      // Both resets together, mid-traffic, each at its shortest
      exact_ping(16'h0202, 5, 10);
      wait_until(cursor - 3 * LINE_GAP + 5);
      @(posedge pclk);
      #13.7;
      apb_reset_now();
      core_reset_now();
      #(PRESET_MIN_NS);
      presetn = 1'b1;
      #(RST_MIN_NS - PRESET_MIN_NS);
      rst_n = 1'b1;
      id_first = apb_post(1'b0, ADDR_STATUS, 32'd0);
      header_after_core_reset();
      apb_collect(id_first, data, err);
      if (data[8:0] !== 9'd0 || data[10] !== 1'b0 || err)
        fail($sformatf("STATUS in the first cycle after both resets is %h, expected reset values", data));
      expect_read(ADDR_CONFIG, CONFIG_DEFAULT, 1'b0, "CONFIG after both resets");
      replay_case_start("header");
      check_status("after a case's first ping", 1'b1);
      exact_ping(16'h0300, 4, 11);
      exact_ping(16'h0301, 2, 12);
      drain_outputs(200);
      check_status("after both resets", 1'b1);
    endtask

    // ---------------------------------------------------------------------
    // Resets in every cycle of a configuration transfer and of a snapshot

    static function bit probe_differs(int first, int second);
      for (int i = 0; i < 64; i++)
        if (probe_expect[first][i] != probe_expect[second][i])
          return 1'b1;
      return 1'b0;
    endfunction

    static function bit probe_matches(int setting);
      if (captured_mask.size() != 64)
        return 1'b0;
      for (int i = 0; i < 64; i++)
        if (captured_mask[i] != probe_expect[setting][i])
          return 1'b0;
      return 1'b1;
    endfunction

    // A ping of two probe lines whose masks tell the three settings apart
    static task probe_ping(logic [15:0] number, output int which);
      int unsigned header_cycle;
      int unsigned start;

      advance_cursor(4);
      header_cycle = cursor;
      model_header(number, 511);
      cursor += 3;
      start = cursor;
      for (int l = 0; l < 2; l++) begin
        make_probe_line(l);
        for (int s = 0; s < 3; s++) begin
          mask_and_detect(32, l, 511, probe_setting[s], 1'b0);
          for (int k = 0; k < 32; k++)
            probe_expect[s][32 * l + k] = {32'(start + l * LINE_GAP + k + LATENCY), 7'd0, k == 0,
                                           detect_of(k), beat_of(k, 1'b1)};
        end
        model_line(32, 1'b0);
      end
      if (!probe_differs(0, 1) || !probe_differs(0, 2) || !probe_differs(1, 2))
        fail("bench: the probe lines do not tell the settings apart");

      captured_mask.delete();
      mask_capture = 1'b1;
      wait_until(start + LINE_GAP + 32 + LATENCY + 2);
      mask_capture = 1'b0;
      mask_index += captured_mask.size();
      which = -1;
      for (int s = 0; s < 3; s++)
        if (probe_matches(s))
          which = s;
      if (which >= 0)
        model_ping_setting = probe_setting[which];
      else begin
        fail($sformatf("ping %h (header at cycle %0d) used none of the settings %h %h %h: %0d beats, first %h %h",
                       number, header_cycle, probe_setting[0], probe_setting[1], probe_setting[2],
                       captured_mask.size(), captured_mask.size() ? captured_mask[0].detect : 8'h0,
                       captured_mask.size() ? captured_mask[0].data : 64'h0));
        model_ping_setting = probe_setting[0];
      end
    endtask

    // COUNT[1] counts the background strays, so a torn snapshot shows a value out of bounds
    static task check_stray_count(string what);
      logic [31:0] data;
      bit          err;
      apb_read(ADDR_COUNT + 12'd4, data, err);
      if (err || (data != 0 && (data < snapshot_low || data > strays_driven)))
        fail($sformatf("%s: COUNT[1] %0d outside %0d to %0d", what, data, snapshot_low, strays_driven));
      if (data != 0)
        snapshot_low = data;
    endtask

    // A complete snapshot arrives after a reset and holds no more than the
    // background strays since the last core reset
    static task wait_snapshot(string what);
      logic [31:0] data;
      bit          err;
      int          tries;
      tries = 0;
      apb_read(ADDR_STATUS, data, err);
      while (data[10] !== 1'b1 && tries < 40) begin
        apb_read(ADDR_STATUS, data, err);
        tries++;
      end
      if (err || data[10] !== 1'b1 || data[9:8] !== 2'b00 || (data[7:0] & 8'hFD) !== 8'd0)
        fail($sformatf("%s: STATUS %h after %0d reads, expected a snapshot with at most STRAY_BEAT", what, data, tries));
      expect_read(ADDR_PING, 32'd0, 1'b0, {what, ": PING"});
      check_stray_count(what);
    endtask

    static task run_cdc();
      logic [31:0] data;
      bit          err;
      int          which;
      int          seen [0:2];
      int          id_first;
      int          ping;

      // Old, new and default settings
      probe_setting[0] = CONFIG_A;
      probe_setting[1] = CONFIG_B;
      probe_setting[2] = CONFIG_DEFAULT;
      seen = '{0, 0, 0};
      ping = 16'h0400;
      stray_period = 7;
      snapshot_low = 0;
      mask_exact = 1'b1;

      for (int offset = 0; offset < 40; offset++)
        for (int side = 0; side < 2; side++) begin
          expect_write(ADDR_CONFIG, CONFIG_A, 1'b0, "old CONFIG");
          wait_transfers("old CONFIG");
          wait_clk(10);
          model_core_setting = CONFIG_A;
          check_stray_count("before the reset");

          // New setting, then a reset offset clk cycles after the write completes
          expect_write(ADDR_CONFIG, CONFIG_B, 1'b0, "new CONFIG");
          repeat (offset) @(posedge clk);
          #(clk_period * 0.3);
          if (side == 0) begin
            core_reset_now();
            snapshot_low = 0;
            #(RST_MIN_NS);
            rst_n = 1'b1;
            id_first = apb_post(1'b0, ADDR_STATUS, 32'd0);
            apb_collect(id_first, data, err);
            if (data[8:0] !== 9'd0 || data[10] !== 1'b0)
              fail($sformatf("offset %0d: STATUS just after rst_n is %h", offset, data));
            wait_clk(4);

            // Defaults until the restarted transfer completes, never the old value
            cursor = now + 4;
            probe_ping(16'(ping), which);
            ping++;
            if (which == 0)
              fail($sformatf("offset %0d: the core kept the old setting through rst_n", offset));
          end else begin
            apb_reset_now();
            snapshot_low = 0;

            // While presetn is low the core holds the old or the new value
            cursor = now + 2;
            fork
              probe_ping(16'(ping), which);
              begin
                #(PRESET_MIN_NS);
                presetn = 1'b1;
                id_first = apb_post(1'b0, ADDR_CONFIG, 32'd0);
                apb_collect(id_first, data, err);
                if (data !== CONFIG_DEFAULT)
                  fail($sformatf("offset %0d: CONFIG just after presetn is %h", offset, data));
              end
            join
            ping++;
            if (which == 2)
              fail($sformatf("offset %0d: the core took the defaults during presetn", offset));
          end
          if (which >= 0)
            seen[which]++;
          check_stray_count("after the reset");

          // The transfer starts again and completes
          wait_transfers("transfer after the reset");
          wait_clk(100);
          model_core_setting = (side == 0) ? CONFIG_B : CONFIG_DEFAULT;
          probe_ping(16'(ping), which);
          ping++;
          if (which != ((side == 0) ? 1 : 2))
            fail($sformatf("offset %0d: after the %s transfer the core uses setting %0d",
                           offset, (side == 0) ? "restarted" : "default", which));
          check_stray_count("after the transfer");
        end

      // Resets in every cycle of the first snapshot and configuration
      // transfer after rst_n. Both start at a fixed clk edge after the
      // release, so a second reset offset clk cycles later meets the same
      // cycle of them on every pass.
      stray_period = 0;
      advance_cursor(4);
      model_header(16'(ping), 511);
      ping++;
      drain_outputs(200);
      stray_period = 7;
      for (int offset = 0; offset < 40; offset++)
        for (int side = 0; side < 2; side++) begin
          @(posedge clk);
          #(clk_period * 0.1);
          core_reset_now();
          snapshot_low = 0;
          #(RST_MIN_NS);
          rst_n = 1'b1;
          repeat (offset) @(posedge clk);
          #(clk_period * 0.3);
          if (side == 0) begin
            core_reset_now();
            snapshot_low = 0;
            #(RST_MIN_NS);
            rst_n = 1'b1;
          end else begin
            apb_reset_now();
            #(PRESET_MIN_NS);
            presetn = 1'b1;
          end
          if (side == 0)
            wait_snapshot($sformatf("rst_n at offset %0d of the first snapshot", offset));
          else
            wait_snapshot($sformatf("presetn at offset %0d of the first snapshot", offset));
          wait_transfers("transfer after a reset in the first snapshot");
        end
      model_core_setting = CONFIG_DEFAULT;
      cursor = now + 4;
      probe_ping(16'(ping), which);
      ping++;
      if (which != 2)
        fail($sformatf("after the snapshot resets the core uses setting %0d, not the defaults", which));

      // Close the last ping and check the records and the counters
      stray_period = 0;
      advance_cursor(4);
      model_header(16'(ping), 511);
      drain_outputs(200);
      model_count[1] = strays_driven;
      check_status("after the crossings", 1'b0);
      $display("cdc: pings used the old setting %0d times, the new %0d, the defaults %0d",
               seen[0], seen[1], seen[2]);
    endtask

    // ---------------------------------------------------------------------
    // Long stretches of region_ready low

    static task run_backpressure();
      int unsigned stall_start;

      // A summary held for well over the stall limit. The ping after it is
      // long enough that its successor finds the closed half free again.
      exact_ping(16'h0500, 4, 1);
      stim_insert(cursor, KIND_READY, 64'd0);
      stall_start = cursor;
      exact_ping(16'h0501, 26, 2);
      stim_insert(stall_start + 2000, KIND_READY, 64'd1);
      exact_ping(16'h0502, 4, 3);
      drain_outputs(300);
      model_count[7] = stalls_seen;
      check_status("after one long stall", 1'b1);
      if (stalls_seen != 1)
        fail($sformatf("%0d beats waited over the limit, the run meant one", stalls_seen));

      // Ready low while two more pings start: the second of them is lost
      exact_ping(16'h0503, 3, 4);
      stim_insert(cursor, KIND_READY, 64'd0);
      exact_ping(16'h0504, 3, 5);
      model_lose_next = 1'b1;
      exact_ping(16'h0505, 3, 6);
      stim_insert(cursor + 1500, KIND_READY, 64'd1);
      wait_until(cursor + 1500);
      drain_outputs(7000);
      exact_ping(16'h0506, 3, 7);
      exact_ping(16'h0507, 2, 8);
      drain_outputs(300);
      model_count[7] = stalls_seen;
      check_status("after a lost ping", 1'b1);

      // Ready toggling at random while records of several regions leave
      for (int p = 0; p < 6; p++) begin
        exact_ping(16'(16'h0510 + p), 5, 20 + p);
        for (int unsigned c = cursor - 5 * LINE_GAP; c < cursor; c += 1 + prng() % 9)
          stim_insert(c, KIND_READY, prng() % 3 != 0);
      end
      stim_insert(cursor, KIND_READY, 64'd1);
      exact_ping(16'h0520, 1, 30);
      drain_outputs(300);
      model_count[7] = stalls_seen;
      check_status("after random ready", 1'b1);
    endtask

  endclass

  // ---------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    steps::initial_reset();
    case (test_name)
      "workload", "comb", "shapes", "largest", "dense", "header", "framing", "queue", "triples", "fill", "headed":
        steps::run_case(test_name);
      "apb":          steps::run_apb();
      "resets":       steps::run_resets();
      "cdc":          steps::run_cdc();
      "backpressure": steps::run_backpressure();
      "header_burst": steps::run_header_burst();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    steps::finish_run();
  end

endmodule
