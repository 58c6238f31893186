// CFAR lane against the detection rule, four cycles after its inputs.
// The factor is read at the product stage, two cycles after the cells.
module wcd_cfar_lane_tb;

  localparam STAGES = 4;
  localparam CYCLES = 20000;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  reg  [7:0]  alpha = 0;
  reg  [7:0]  sample = 0;
  reg  [47:0] left_cells = 0;
  reg  [47:0] right_cells = 0;
  reg  [5:0]  left_present = 0;
  reg  [5:0]  right_present = 0;
  wire        detect;

  wcd_cfar_lane u_dut (
    .clk(clk), .alpha(alpha), .sample(sample),
    .left_cells(left_cells), .right_cells(right_cells),
    .left_present(left_present), .right_present(right_present),
    .detect(detect)
  );

  bit       expected[CYCLES];
  bit [7:0] factor[CYCLES];
  int errors = 0;
  int detections = 0;

  // Extreme values and the edges of a line come up often
  function automatic bit [7:0] pick();
    case ($urandom_range(0, 5))
      0: return 8'd0;
      1: return 8'd255;
      default: return $urandom;
    endcase
  endfunction

  function automatic bit [5:0] edge_mask();
    int count = $urandom_range(0, 6);
    case ($urandom_range(0, 2))
      0: return 6'h3f;
      1: return 6'((1 << count) - 1);
      default: return 6'h3f << (6 - count);
    endcase
  endfunction

  initial begin
    for (int m = 0; m < CYCLES + STAGES; m++) begin
      @(negedge clk);
      if (m >= STAGES) begin
        if (detect !== expected[m-STAGES]) begin
          if (errors < 10)
            $display("cycle %0d: detect %b expected %b", m - STAGES, detect, expected[m-STAGES]);
          errors++;
        end
        detections += detect;
      end
      if (m >= 2 && m - 2 < CYCLES)
        alpha = factor[m-2];
      if (m < CYCLES) begin
        automatic int cells = 0;
        automatic int sum = 0;
        factor[m] = ($urandom_range(0, 3) == 0) ? pick() : 8'($urandom_range(0, 64));
        sample = pick();
        for (int k = 0; k < 6; k++) begin
          left_cells[8*k+:8] = pick();
          right_cells[8*k+:8] = pick();
        end
        left_present = edge_mask();
        right_present = edge_mask();

        // equal sides of the rule: a flat background at a factor of one
        if (m % 10 == 0) begin
          factor[m] = 8'd16;
          left_cells = {6{sample}};
          right_cells = {6{sample}};
        end
        for (int k = 0; k < 6; k++) begin
          if (left_present[k]) begin
            cells++;
            sum += left_cells[8*k+:8];
          end
          if (right_present[k]) begin
            cells++;
            sum += right_cells[8*k+:8];
          end
        end
        expected[m] = 16 * cells * sample > factor[m] * sum;
      end
    end
    $display("%0d decisions, %0d detections", CYCLES, detections);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
