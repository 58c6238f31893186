// Scan shift check of the stitched wcd netlist
`timescale 1ns/1ps

module wcd_scan_tb;

  import wcd_scan_chains::*;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;

  // Bits shifted beyond the longest chain, each one compared on every chain
  localparam int EXTRA_BITS = 64;
  localparam int MAX_REPORTS = 5;

  // Both clocks run together in shift mode
  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Shift mode, resets held off through the test-mode bypass
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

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

  wcd dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (clk),
    .presetn      (1'b1),
    .beam_valid   (1'b0),
    .beam_first   (1'b0),
    .beam_header  (1'b0),
    .beam_data    (64'd0),
    .mask_valid   (mask_valid),
    .mask_first   (mask_first),
    .mask_data    (mask_data),
    .mask_detect  (mask_detect),
    .region_valid (region_valid),
    .region_ready (1'b1),
    .region_data  (region_data),
    .region_last  (region_last),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Pattern
  // Every chain gets its own pseudo-random bits, so a chain one flop short
  // or long shows up within a few compares.
  bit pattern [CHAINS][$];
  logic [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  int shortest = 0;
  int longest = 0;
  int compares [CHAINS];
  int mismatches [CHAINS];

  initial begin
    $timeformat(-9, 1, " ns", 14);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 + 32'(chain) * 32'h9e37_79b9;
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      shortest = (chain == 0 || CHAIN_LENGTH[chain] < shortest) ? CHAIN_LENGTH[chain] : shortest;
      $display("chain %0d: %0d flops%s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? ", inverted" : "");
    end

    // Shift
    // The input bit is set at the falling edge. After the rising edge n,
    // scan_out[k] must carry the bit that went in at edge n - length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(next_bit(chain));
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_count = 1; edge_count <= longest + EXTRA_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = edge_count - CHAIN_LENGTH[chain];
        if (position >= 0) begin
          automatic logic expected = pattern[chain][position] ^ CHAIN_INVERTED[chain];
          compares[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS)
              $display("%t  chain %0d, edge %0d: scan_out is %b, expected %b", $realtime,
                       chain, edge_count, scan_out[chain], expected);
          end
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    // Verdict
    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d of %0d bits out after %0d shifts", chain,
                 compares[chain] - mismatches[chain], compares[chain], CHAIN_LENGTH[chain]);
        if (mismatches[chain] != 0 || compares[chain] < EXTRA_BITS)
          failed++;
      end
      if (failed == 0) begin
        $display("BENCH PASS: every chain shifts through its %0d to %0d flops",
                 shortest, longest);
        $finish;
      end
      $display("BENCH FAIL: %0d of %0d chains do not shift", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
