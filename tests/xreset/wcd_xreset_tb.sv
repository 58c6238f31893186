// Four-state reset check of the wcd top
`timescale 1ns/1ps

module wcd_xreset_tb;

  localparam real CLK_NS = 12.82;
  localparam real PCLK_NS = 40.0;

  // A reset of 4 pclk cycles, longer than the minimum of either reset
  localparam real RESET_NS = 160.0;

  localparam int IDLE_CYCLES = 300;
  localparam int MAX_REPORTS = 10;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(PCLK_NS / 2.0) pclk = ~pclk;

  // Resets stay unknown until the run drives them
  logic rst_n;
  logic presetn;

  // Idle inputs
  logic        beam_valid = 1'b0;
  logic        beam_first = 1'b0;
  logic        beam_header = 1'b0;
  logic [63:0] beam_data = 64'd0;
  logic        region_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;

  wire         mask_valid;
  wire         mask_first;
  wire  [63:0] mask_data;
  wire  [7:0]  mask_detect;
  wire         region_valid;
  wire  [63:0] region_data;
  wire         region_last;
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Unknown samples
  bit checking = 1'b0;
  int failures = 0;
  int reads = 0;
  int failures_of[string];

  function automatic void expect_known(string name, logic [63:0] value, int width);
    logic [63:0] mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    if ($isunknown(value & mask)) begin
      failures++;
      if (!failures_of.exists(name))
        failures_of[name] = 0;
      failures_of[name]++;
      if (failures <= MAX_REPORTS)
        $display("%t  %s is unknown (%0h)", $realtime, name, value & mask);
    end
  endfunction

  // Core outputs, sampled away from the clk edge
  // A netlist drives scan_out from the last flop of each chain, which may be
  // a datapath flop without reset, so its run (+netlist) leaves scan_out out.
  // The RTL ties it low.
  bit netlist_run = $test$plusargs("netlist");

  always @(negedge clk) begin
    if (checking) begin
      expect_known("mask_valid", mask_valid, 1);
      expect_known("region_valid", region_valid, 1);
      if (!netlist_run)
        expect_known("scan_out", scan_out, 8);
      if (mask_valid === 1'b1) begin
        expect_known("mask_first", mask_first, 1);
        expect_known("mask_data", mask_data, 64);
        expect_known("mask_detect", mask_detect, 8);
      end
      expect_known("region_last", region_last, 1);
      if (region_valid === 1'b1)
        expect_known("region_data", region_data, 64);
    end
  end

  // APB outputs, sampled away from the pclk edge
  always @(negedge pclk) begin
    if (checking) begin
      expect_known("apb_pready", apb_pready, 1);
      expect_known("apb_pslverr", apb_pslverr, 1);
      if (apb_pready === 1'b1)
        expect_known("apb_prdata", apb_prdata, 32);
    end
  end

  // APB read, inputs changed at the falling edge
  localparam int READ_WAIT_LIMIT = 8;

  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waits = 0; apb_pready !== 1'b1; waits++) begin
      if (waits == READ_WAIT_LIMIT) begin
        failures++;
        $display("%t  read of %h gets no apb_pready", $realtime, address);
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Run
  // The resets fall 1 ps in, so that every flop's process already waits
  // for the edge. A fall at time zero can be missed.
  initial begin
    $timeformat(-9, 2, " ns", 12);
    #1ps;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS - 0.001);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // Idle, then a read of every mapped word
    repeat (IDLE_CYCLES) @(posedge clk);
    for (int word = 0; word < 16; word++)
      if (word <= 5 || word >= 8) begin
        apb_read(12'(word * 4));
        reads++;
      end
    repeat (20) @(posedge clk);
    checking = 1'b0;

    if (failures == 0) begin
      $display("BENCH PASS: no unknown output in %0d idle clk cycles and %0d reads after reset",
               IDLE_CYCLES, reads);
      $finish;
    end
    foreach (failures_of[name])
      $display("  %s unknown in %0d samples", name, failures_of[name]);
    $display("BENCH FAIL: %0d unknown output samples after reset", failures);
    $fatal(1, "unknown outputs after reset");
  end

endmodule
