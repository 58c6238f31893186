// One CFAR decision a cycle, four stages from the window to the flag
module wcd_cfar_lane (
  input  wire        clk,
  input  wire [7:0]  alpha,
  input  wire [7:0]  sample,
  input  wire [47:0] left_cells,
  input  wire [47:0] right_cells,
  input  wire [5:0]  left_present,
  input  wire [5:0]  right_present,
  output reg         detect
);

  // Reference cells outside the line count as absent
  wire [7:0] left0  = left_present[0]  ? left_cells[7:0]    : 8'd0;
  wire [7:0] left1  = left_present[1]  ? left_cells[15:8]   : 8'd0;
  wire [7:0] left2  = left_present[2]  ? left_cells[23:16]  : 8'd0;
  wire [7:0] left3  = left_present[3]  ? left_cells[31:24]  : 8'd0;
  wire [7:0] left4  = left_present[4]  ? left_cells[39:32]  : 8'd0;
  wire [7:0] left5  = left_present[5]  ? left_cells[47:40]  : 8'd0;
  wire [7:0] right0 = right_present[0] ? right_cells[7:0]   : 8'd0;
  wire [7:0] right1 = right_present[1] ? right_cells[15:8]  : 8'd0;
  wire [7:0] right2 = right_present[2] ? right_cells[23:16] : 8'd0;
  wire [7:0] right3 = right_present[3] ? right_cells[31:24] : 8'd0;
  wire [7:0] right4 = right_present[4] ? right_cells[39:32] : 8'd0;
  wire [7:0] right5 = right_present[5] ? right_cells[47:40] : 8'd0;

  wire [2:0] left_count  = {2'd0, left_present[0]} + {2'd0, left_present[1]}
                         + {2'd0, left_present[2]} + {2'd0, left_present[3]}
                         + {2'd0, left_present[4]} + {2'd0, left_present[5]};
  wire [2:0] right_count = {2'd0, right_present[0]} + {2'd0, right_present[1]}
                         + {2'd0, right_present[2]} + {2'd0, right_present[3]}
                         + {2'd0, right_present[4]} + {2'd0, right_present[5]};

  // Stage 1: sums of three cells
  reg [9:0] left_near;
  reg [9:0] left_far;
  reg [9:0] right_near;
  reg [9:0] right_far;
  reg [3:0] cell_count;
  reg [7:0] sample_1;

  always @(posedge clk) begin
    left_near  <= {2'd0, left3} + {2'd0, left4} + {2'd0, left5};
    left_far   <= {2'd0, left0} + {2'd0, left1} + {2'd0, left2};
    right_near <= {2'd0, right0} + {2'd0, right1} + {2'd0, right2};
    right_far  <= {2'd0, right3} + {2'd0, right4} + {2'd0, right5};
    cell_count <= {1'b0, left_count} + {1'b0, right_count};
    sample_1   <= sample;
  end

  // Stage 2: reference sum and N times the sample
  reg [11:0] reference_sum;
  reg [11:0] weighted_sample;

  always @(posedge clk) begin
    reference_sum   <= {2'd0, left_near} + {2'd0, left_far} + {2'd0, right_near} + {2'd0, right_far};
    weighted_sample <= cell_count * sample_1;
  end

  // Stage 3: the product with the factor, in two halves
  reg [15:0] product_low;
  reg [15:0] product_high;
  reg [11:0] weighted_sample_3;

  always @(posedge clk) begin
    product_low       <= alpha[3:0] * reference_sum;
    product_high      <= alpha[7:4] * reference_sum;
    weighted_sample_3 <= weighted_sample;
  end

  // Stage 4: 16 N x > A S
  wire [19:0] threshold = {4'd0, product_low} + {product_high, 4'd0};

  always @(posedge clk) begin
    detect <= {4'd0, weighted_sample_3, 4'd0} > threshold;
  end

endmodule
