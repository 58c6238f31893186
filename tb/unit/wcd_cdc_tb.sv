// Unit bench of the register file and the clock-domain crossings
`timescale 1ns/1ps

module wcd_cdc_tb;

  localparam real CLK_HALF = 6.41;
  localparam real PCLK_HALF = 20.0;
  localparam real RESET_NS = 160.0;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CONFIG = 12'h004;
  localparam [11:0] ADDR_CONTROL = 12'h008;
  localparam [11:0] ADDR_XFER = 12'h00c;
  localparam [11:0] ADDR_STATUS = 12'h010;
  localparam [11:0] ADDR_PING = 12'h014;
  localparam [11:0] ADDR_COUNT = 12'h020;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.7;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  wire core_rst_n;
  wire apb_rst_n;
  wire core_seen_rst_n;

  wcd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  wcd_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  wcd_reset_sync u_core_seen_reset (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_seen_rst_n)
  );

  // Design
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  logic       err_short_line = 1'b0;
  logic       err_stray_beat = 1'b0;
  logic       err_line_rate = 1'b0;
  logic       err_no_header = 1'b0;
  logic       err_run_drop = 1'b0;
  logic [2:0] err_run_drop_count = 3'd0;
  logic       err_label_full = 1'b0;
  logic       err_overrun = 1'b0;
  logic       err_region_stall = 1'b0;
  logic       close_busy = 1'b0;
  logic [15:0] ping_number = 16'd0;
  logic       ping_sent = 1'b0;

  wire [7:0]   cfg_level;
  wire [7:0]   cfg_alpha;
  wire [7:0]   config_level;
  wire [7:0]   config_alpha;
  wire         config_write;
  wire         clear_write;
  wire         config_pending;
  wire         clear_pending;
  wire         status_valid;
  wire [7:0]   status_sticky;
  wire         status_close_busy;
  wire [15:0]  status_ping_number;
  wire [15:0]  status_pings_sent;
  wire [127:0] status_counts;

  wcd_apb_regs u_regs (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .scan_en            (scan_en),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .config_level       (config_level),
    .config_alpha       (config_alpha),
    .config_write       (config_write),
    .clear_write        (clear_write),
    .config_pending     (config_pending),
    .clear_pending      (clear_pending),
    .core_seen_rst_n    (core_seen_rst_n),
    .status_valid       (status_valid),
    .status_sticky      (status_sticky),
    .status_close_busy  (status_close_busy),
    .status_ping_number (status_ping_number),
    .status_pings_sent  (status_pings_sent),
    .status_counts      (status_counts)
  );

  wcd_cdc u_cdc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cfg_level          (cfg_level),
    .cfg_alpha          (cfg_alpha),
    .err_short_line     (err_short_line),
    .err_stray_beat     (err_stray_beat),
    .err_line_rate      (err_line_rate),
    .err_no_header      (err_no_header),
    .err_run_drop       (err_run_drop),
    .err_run_drop_count (err_run_drop_count),
    .err_label_full     (err_label_full),
    .err_overrun        (err_overrun),
    .err_region_stall   (err_region_stall),
    .close_busy         (close_busy),
    .ping_number        (ping_number),
    .ping_sent          (ping_sent),
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .core_seen_rst_n    (core_seen_rst_n),
    .config_level       (config_level),
    .config_alpha       (config_alpha),
    .config_write       (config_write),
    .clear_write        (clear_write),
    .config_pending     (config_pending),
    .clear_pending      (clear_pending),
    .status_valid       (status_valid),
    .status_sticky      (status_sticky),
    .status_close_busy  (status_close_busy),
    .status_ping_number (status_ping_number),
    .status_pings_sent  (status_pings_sent),
    .status_counts      (status_counts)
  );

  // Bookkeeping
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // Every value the core may hold: the defaults and every CONFIG written
  bit legal_config [bit [15:0]];

  initial legal_config[16'h3030] = 1'b1;

  // Monitors
  bit started = 1'b0;

  always @(negedge clk) begin
    if (started) begin
      if ($isunknown({cfg_alpha, cfg_level}))
        fail("settings unknown");
      else if (!legal_config.exists({cfg_alpha, cfg_level}))
        fail($sformatf("settings 0x%04h are a mix", {cfg_alpha, cfg_level}));
      if (!core_rst_n && {cfg_alpha, cfg_level} != 16'h3030)
        fail("core in reset without the default settings");
    end
  end

  always @(negedge pclk) begin
    if (started) begin
      if ($isunknown({pready, pslverr, prdata}))
        fail("APB response unknown");
      if (!apb_rst_n && pready)
        fail("pready high while the register file is in reset");
    end
  end

  // Cycle counts
  int pclk_count = 0;
  int clk_count = 0;

  always @(posedge pclk) pclk_count++;
  always @(posedge clk) clk_count++;

  // APB master
  int waits_seen;
  bit reset_seen;

  task automatic apb_access(input bit write, input [11:0] address, input [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(negedge pclk);
    reset_seen = !apb_rst_n;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits_seen = 0;
    @(negedge pclk);
    while (!pready) begin
      waits_seen++;
      reset_seen |= !apb_rst_n;
      @(negedge pclk);
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read(input [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error)
      fail($sformatf("read of 0x%03h answered with an error", address));
    if (waits_seen != 0 && !reset_seen)
      fail($sformatf("read of 0x%03h took %0d wait states", address, waits_seen));
  endtask

  task automatic apb_write(input [11:0] address, input [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    if (address == ADDR_CONFIG)
      legal_config[wdata[15:0]] = 1'b1;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error)
      fail($sformatf("write of 0x%03h answered with an error", address));
    if (waits_seen != 0 && !reset_seen)
      fail($sformatf("write of 0x%03h took %0d wait states", address, waits_seen));
  endtask

  task automatic expect_read(input [11:0] address, input [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, expected));
  endtask

  task automatic expect_error(input bit write, input [11:0] address);
    logic [31:0] rdata;
    logic error;
    apb_access(write, address, 32'hffff_ffff, rdata, error);
    if (!error)
      fail($sformatf("%s of 0x%03h gave no error", write ? "write" : "read", address));
    if (rdata !== 32'd0)
      fail($sformatf("%s of 0x%03h returned 0x%08h", write ? "write" : "read", address, rdata));
  endtask

  // Polls a register until the masked bits match, and gives the pclk cycles taken
  task automatic wait_for(input [11:0] address, input [31:0] mask, input [31:0] value,
                          input string what, output int cycles);
    logic [31:0] rdata;
    int start;
    start = pclk_count;
    forever begin
      apb_read(address, rdata);
      if ((rdata & mask) == value)
        break;
      if (pclk_count - start > 400) begin
        fail($sformatf("%s: timed out, last read 0x%08h", what, rdata));
        break;
      end
    end
    cycles = pclk_count - start;
  endtask

  // Core events
  task automatic pulse(input int k, input int times, input [2:0] drop_count);
    repeat (times) begin
      @(posedge clk);
      #1;
      case (k)
        0: err_short_line = 1'b1;
        1: err_stray_beat = 1'b1;
        2: err_line_rate = 1'b1;
        3: err_no_header = 1'b1;
        4: begin
          err_run_drop = 1'b1;
          err_run_drop_count = drop_count;
        end
        5: err_label_full = 1'b1;
        6: err_overrun = 1'b1;
        default: err_region_stall = 1'b1;
      endcase
      @(posedge clk);
      #1;
      {err_short_line, err_stray_beat, err_line_rate, err_no_header} = 4'd0;
      {err_run_drop, err_label_full, err_overrun, err_region_stall} = 4'd0;
      err_run_drop_count = 3'd0;
    end
  endtask

  task automatic send_pings(input int times);
    repeat (times) begin
      @(posedge clk);
      #1;
      ping_sent = 1'b1;
      @(posedge clk);
      #1;
      ping_sent = 1'b0;
    end
  endtask

  task automatic core_reset(input real length_ns);
    #1;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    #1;
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // Waits until the core holds CONFIG as written, and the register file has
  // nothing left to send
  task automatic wait_settled(input [15:0] value, input string what);
    int cycles;
    wait_for(ADDR_XFER, 32'h3, 32'h0, what, cycles);
    if ({cfg_alpha, cfg_level} !== value)
      fail($sformatf("%s: core holds 0x%04h, expected 0x%04h", what, {cfg_alpha, cfg_level}, value));
  endtask

  // Tests
  int worst_age = 0;
  int cycles;
  logic [31:0] rdata;
  logic [15:0] value;
  int start_clk;
  int start_pclk;
  int take_clk;
  bit reader_on;
  logic error;
  int torn_reads;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    #(RESET_NS);
    presetn = 1'b1;
    rst_n = 1'b1;
    started = 1'b1;

    // Reset values and the map
    wait_for(ADDR_XFER, 32'h3, 32'h0, "first transfer", cycles);
    $display("first transfer after reset done in %0d pclk cycles", cycles);
    expect_read(ADDR_ID, 32'h5743_4401, "ID");
    expect_read(ADDR_CONFIG, 32'h0000_3030, "CONFIG after reset");
    expect_read(ADDR_CONTROL, 32'd0, "CONTROL reads 0");
    expect_read(12'h007, 32'h0000_3030, "CONFIG with address bits 1:0 set");
    wait_for(ADDR_STATUS, 32'h400, 32'h400, "first snapshot", cycles);
    expect_read(ADDR_STATUS, 32'h0000_0400, "STATUS after reset");
    expect_read(ADDR_PING, 32'd0, "PING after reset");
    for (int k = 0; k < 8; k++)
      expect_read(ADDR_COUNT + 4 * k, 32'd0, $sformatf("COUNT[%0d] after reset", k));
    expect_error(1'b0, 12'h018);
    expect_error(1'b0, 12'h01c);
    expect_error(1'b0, 12'h040);
    expect_error(1'b0, 12'hffc);
    expect_error(1'b1, ADDR_ID);
    expect_error(1'b1, ADDR_XFER);
    expect_error(1'b1, ADDR_STATUS);
    expect_error(1'b1, ADDR_PING);
    expect_error(1'b1, ADDR_COUNT + 12);
    expect_error(1'b1, 12'h018);
    expect_read(ADDR_ID, 32'h5743_4401, "ID after a refused write");
    expect_read(ADDR_CONFIG, 32'h0000_3030, "CONFIG after refused writes");

    // CONFIG write and its transfer
    start_clk = clk_count;
    apb_write(ADDR_CONFIG, 32'hffff_a5c3);
    expect_read(ADDR_CONFIG, 32'h0000_a5c3, "CONFIG keeps 15:0 only");
    fork
      begin
        wait ({cfg_alpha, cfg_level} == 16'ha5c3);
        take_clk = clk_count - start_clk;
      end
    join_none
    wait_settled(16'ha5c3, "CONFIG transfer");
    $display("CONFIG reached the core %0d clk cycles after the write started", take_clk);

    // Events, counters and the snapshot
    pulse(0, 1, 3'd0);
    pulse(1, 2, 3'd0);
    pulse(2, 3, 3'd0);
    pulse(3, 4, 3'd0);
    pulse(4, 1, 3'd5);
    pulse(4, 1, 3'd7);
    pulse(5, 6, 3'd0);
    pulse(6, 7, 3'd0);
    pulse(7, 8, 3'd0);
    close_busy = 1'b1;
    ping_number = 16'h1234;
    send_pings(3);
    repeat (30) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_05ff, "STATUS with every error");
    expect_read(ADDR_PING, 32'h0003_1234, "PING");
    expect_read(ADDR_COUNT + 0, 32'd1, "COUNT[0]");
    expect_read(ADDR_COUNT + 4, 32'd2, "COUNT[1]");
    expect_read(ADDR_COUNT + 8, 32'd3, "COUNT[2]");
    expect_read(ADDR_COUNT + 12, 32'd4, "COUNT[3]");
    expect_read(ADDR_COUNT + 16, 32'd12, "COUNT[4] counts dropped runs");
    expect_read(ADDR_COUNT + 20, 32'd6, "COUNT[5]");
    expect_read(ADDR_COUNT + 24, 32'd7, "COUNT[6]");
    expect_read(ADDR_COUNT + 28, 32'd8, "COUNT[7]");
    close_busy = 1'b0;

    // Snapshot age, from an event to the read that shows it
    for (int trial = 0; trial < 24; trial++) begin
      repeat (trial % 7) @(posedge clk);
      start_pclk = pclk_count;
      pulse(6, 1, 3'd0);
      wait_for(ADDR_COUNT + 24, 32'hffff, 32'd8 + trial, "snapshot of a new event", cycles);
      if (pclk_count - start_pclk > worst_age)
        worst_age = pclk_count - start_pclk;
    end
    $display("snapshot age: an event was read back within %0d pclk cycles", worst_age);
    if (worst_age > 22)
      fail("snapshot older than about 20 pclk cycles");

    // Saturation
    @(posedge clk);
    #1;
    err_short_line = 1'b1;
    repeat (65540) @(posedge clk);
    #1;
    err_short_line = 1'b0;
    repeat (9363) pulse(4, 1, 3'd7);
    repeat (30) @(posedge pclk);
    expect_read(ADDR_COUNT + 0, 32'h0000_ffff, "COUNT[0] saturates");
    expect_read(ADDR_COUNT + 16, 32'h0000_ffff, "COUNT[4] saturates");

    // CLEAR
    apb_write(ADDR_CONTROL, 32'h0000_0000);
    expect_read(ADDR_XFER, 32'd0, "CONTROL write of 0 sends nothing");
    apb_write(ADDR_CONTROL, 32'h0000_0001);
    expect_read(ADDR_XFER, 32'h2, "CLEAR pending");
    wait_for(ADDR_XFER, 32'h3, 32'h0, "CLEAR transfer", cycles);
    repeat (30) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0400, "STATUS after CLEAR");
    expect_read(ADDR_COUNT + 0, 32'd0, "COUNT[0] after CLEAR");
    expect_read(ADDR_COUNT + 16, 32'd0, "COUNT[4] after CLEAR");
    expect_read(ADDR_PING, 32'h0003_1234, "PING kept by CLEAR");
    expect_read(ADDR_CONFIG, 32'h0000_a5c3, "CONFIG kept by CLEAR");
    if ({cfg_alpha, cfg_level} !== 16'ha5c3)
      fail("CLEAR changed the core settings");
    pulse(2, 2, 3'd0);
    repeat (30) @(posedge pclk);
    expect_read(ADDR_COUNT + 8, 32'd2, "counting again after CLEAR");

    // Core reset alone, in mid-traffic
    fork
      pulse(5, 40, 3'd0);
    join_none
    repeat (20) @(posedge clk);
    core_reset(RESET_NS);
    // the read's setup phase falls in the first pclk cycle after rst_n ends
    apb_read(ADDR_STATUS, rdata);
    if (rdata !== 32'h0000_0200)
      fail($sformatf("STATUS just after the core reset: 0x%08h", rdata));
    if ({cfg_alpha, cfg_level} !== 16'h3030)
      fail("core left reset without the defaults");
    wait fork;
    expect_read(ADDR_CONFIG, 32'h0000_a5c3, "core reset keeps CONFIG");
    wait_settled(16'ha5c3, "CONFIG sent again after the core reset");
    wait_for(ADDR_STATUS, 32'h400, 32'h400, "snapshot after the core reset", cycles);
    repeat (30) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0420, "STATUS after the core reset");
    expect_read(ADDR_PING, 32'h0000_1234, "core reset clears pings sent");

    // APB reset alone, with an access in its first cycle after the release
    pulse(1, 3, 3'd0);
    repeat (30) @(posedge pclk);
    fork
      apb_reset(RESET_NS);
      begin
        @(posedge presetn);
        apb_access(1'b0, ADDR_ID, 32'd0, rdata, error);
        if (waits_seen == 0)
          fail("access right after presetn did not wait");
        if (rdata !== 32'h5743_4401 || error)
          fail("access right after presetn returned the wrong data");
      end
    join
    if ({cfg_alpha, cfg_level} !== 16'ha5c3 && {cfg_alpha, cfg_level} !== 16'h3030)
      fail("APB reset changed the core settings to a third value");
    wait_settled(16'h3030, "defaults sent after the APB reset");
    wait_for(ADDR_STATUS, 32'h400, 32'h400, "snapshot after the APB reset", cycles);
    expect_read(ADDR_COUNT + 4, 32'd3, "APB reset keeps the core counters");

    // Reset in each cycle of a CONFIG transfer
    value = 16'h5ac3;
    for (int offset = 0; offset < 40; offset++) begin
      value = ~value;
      apb_write(ADDR_CONFIG, {16'd0, value});
      fork
        begin
          repeat (offset) @(posedge clk);
          core_reset(RESET_NS);
        end
      join
      wait_settled(value, $sformatf("core reset %0d cycles into a transfer", offset));
    end
    for (int offset = 0; offset < 14; offset++) begin
      value = ~value;
      apb_write(ADDR_CONFIG, {16'd0, value});
      repeat (offset) @(posedge pclk);
      apb_reset(RESET_NS);
      wait_settled(16'h3030, $sformatf("APB reset %0d cycles into a transfer", offset));
    end
    for (int offset = 0; offset < 14; offset++) begin
      value = ~value;
      apb_write(ADDR_CONFIG, {16'd0, value});
      repeat (offset) @(posedge pclk);
      fork
        core_reset(RESET_NS);
        apb_reset(RESET_NS);
      join
      wait_settled(16'h3030, $sformatf("both resets %0d cycles into a transfer", offset));
    end

    // Reset in each cycle of a snapshot transfer
    // A read while the core is reset shows the old counts or the reset
    // values, never a mix.
    torn_reads = 0;
    for (int offset = 0; offset < 40; offset++) begin
      pulse(3, 5, 3'd0);
      wait_for(ADDR_COUNT + 12, 32'hffff, 32'd5, "counts before a reset in a snapshot", cycles);
      @(posedge u_cdc.status_req);
      repeat (offset) @(posedge clk);
      reader_on = 1'b1;
      fork
        begin
          core_reset(RESET_NS);
          repeat (4) @(posedge pclk);
          reader_on = 1'b0;
        end
        while (reader_on) begin
          apb_read(ADDR_COUNT + 12, rdata);
          if (rdata !== 32'd5 && rdata !== 32'd0)
            torn_reads++;
        end
      join
      wait_for(ADDR_STATUS, 32'h400, 32'h400, "snapshot after a reset in a snapshot", cycles);
      expect_read(ADDR_COUNT + 12, 32'd0, "counts after a reset in a snapshot");
    end
    pulse(3, 5, 3'd0);
    pulse(0, 9, 3'd0);
    for (int offset = 0; offset < 14; offset++) begin
      @(posedge u_cdc.status_take);
      repeat (offset % 4) @(posedge pclk);
      apb_reset(RESET_NS);
      wait_for(ADDR_STATUS, 32'h400, 32'h400, "snapshot after an APB reset in a snapshot", cycles);
      expect_read(ADDR_COUNT + 12, 32'd5, "counts kept over an APB reset in a snapshot");
      expect_read(ADDR_COUNT + 0, 32'd9, "counts kept over an APB reset in a snapshot");
    end
    if (torn_reads != 0)
      fail($sformatf("%0d reads showed a mix of old and reset counts", torn_reads));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
