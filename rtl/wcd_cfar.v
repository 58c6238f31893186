// Cell-averaging CFAR across the beams of a line, and the mask stream.
// A beat is held for one cycle so that the next beat supplies the reference
// cells beyond its last beam, then every lane decides one beam in four
// stages. Samples wait beside the lanes, and the mask stream leaves through
// two plain register stages that the floorplan places toward the east edge.
module wcd_cfar #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        side_valid,
  input  wire        side_first,
  input  wire        side_token,
  input  wire [63:0] side_data,

  output reg         mask_valid,
  output reg         mask_first,
  output reg  [63:0] mask_data,
  output reg  [7:0]  mask_detect,

  output reg         cfar_valid,
  output reg         cfar_first,
  output reg         cfar_last,
  output reg         cfar_token,
  output reg  [63:0] cfar_data,
  output wire [7:0]  cfar_detect
);

  localparam WIDTH = 8 * LANES;

  // Look-ahead of one beat
  reg             ahead_valid;
  reg             ahead_first;
  reg             ahead_token;
  reg             previous_present;
  reg [WIDTH-1:0] ahead_data;
  reg [WIDTH-1:8] previous_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid      <= 1'b0;
      ahead_first      <= 1'b0;
      ahead_token      <= 1'b0;
      previous_present <= 1'b0;
    end else begin
      ahead_valid      <= side_valid;
      ahead_first      <= side_first;
      ahead_token      <= side_token;
      previous_present <= side_valid & ~side_first;
    end
  end

  always @(posedge clk) begin
    ahead_data    <= side_data;
    previous_data <= ahead_data[WIDTH-1:8];
  end

  wire next_present = side_valid & ~side_first;

  // Window from seven beams before the beat to seven after, oldest first
  wire [WIDTH+111:0] window  = {side_data[55:0], ahead_data, previous_data};
  wire [LANES+13:0]  present = {{7{next_present}}, {LANES{1'b1}}, {7{previous_present}}};

  // Factor of the ping, switched as the token passes the product stage
  reg [7:0] alpha;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wcd_cfar_lane u_lane (
        .clk           (clk),
        .alpha         (alpha),
        .sample        (window[8*(lane+7)+7:8*(lane+7)]),
        .left_cells    (window[8*(lane+5)+7:8*lane]),
        .right_cells   (window[8*(lane+14)+7:8*(lane+9)]),
        .left_present  (present[lane+5:lane]),
        .right_present (present[lane+14:lane+9]),
        .detect        (cfar_detect[lane])
      );
    end
  endgenerate

  // Samples and tags beside the lanes
  reg             stage1_valid;
  reg             stage1_first;
  reg             stage1_token;
  reg             stage1_last;
  reg [WIDTH-1:0] stage1_data;
  reg             stage2_valid;
  reg             stage2_first;
  reg             stage2_token;
  reg             stage2_last;
  reg [WIDTH-1:0] stage2_data;
  reg             stage3_valid;
  reg             stage3_first;
  reg             stage3_token;
  reg             stage3_last;
  reg [WIDTH-1:0] stage3_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_token <= 1'b0;
      stage1_last  <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_token <= 1'b0;
      stage2_last  <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_token <= 1'b0;
      stage3_last  <= 1'b0;
      cfar_valid   <= 1'b0;
      cfar_first   <= 1'b0;
      cfar_token   <= 1'b0;
      cfar_last    <= 1'b0;
      alpha        <= 8'd0;
    end else begin
      stage1_valid <= ahead_valid;
      stage1_first <= ahead_first;
      stage1_token <= ahead_token;
      stage1_last  <= ~next_present;
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_token <= stage1_token;
      stage2_last  <= stage1_last;
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_token <= stage2_token;
      stage3_last  <= stage2_last;
      cfar_valid   <= stage3_valid;
      cfar_first   <= stage3_first;
      cfar_token   <= stage3_token;
      cfar_last    <= stage3_last;
      if (stage2_token)
        alpha <= stage2_data[47:40];
    end
  end

  always @(posedge clk) begin
    stage1_data <= ahead_data;
    stage2_data <= stage1_data;
    stage3_data <= stage2_data;
    cfar_data   <= stage3_data;
  end

  // Repeater stages to the east edge
  reg        repeat_valid;
  reg        repeat_first;
  reg [63:0] repeat_data;
  reg [7:0]  repeat_detect;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_valid  <= 1'b0;
      repeat_first  <= 1'b0;
      repeat_data   <= 64'd0;
      repeat_detect <= 8'd0;
      mask_valid    <= 1'b0;
      mask_first    <= 1'b0;
      mask_data     <= 64'd0;
      mask_detect   <= 8'd0;
    end else begin
      repeat_valid  <= cfar_valid;
      repeat_first  <= cfar_valid & cfar_first;
      repeat_data   <= cfar_valid ? cfar_data : 64'd0;
      repeat_detect <= cfar_valid ? cfar_detect : 8'd0;
      mask_valid    <= repeat_valid;
      mask_first    <= repeat_first;
      mask_data     <= repeat_data;
      mask_detect   <= repeat_detect;
    end
  end

endmodule
