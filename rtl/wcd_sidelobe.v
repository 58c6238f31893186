// Sidelobe mask with its line buffer.
// Each beat is written to SL0 (beams 0 to 3) and SL1 (beams 4 to 7) in the
// half of its line, and a token in a spare slot, while the line's peak is
// gathered. Every item is read back 34 cycles after it entered the block, and
// beams below the peak minus the sidelobe level are set to 0.
module wcd_sidelobe (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        gate_valid,
  input  wire        gate_first,
  input  wire        gate_token,
  input  wire        gate_half,
  input  wire [4:0]  gate_beat,
  input  wire [63:0] gate_data,

  output wire        sl0_p0_en,
  output wire        sl0_p0_we,
  output wire [7:0]  sl0_p0_addr,
  output wire [3:0]  sl0_p0_wmask,
  output wire [31:0] sl0_p0_wdata,
  input  wire [31:0] sl0_p0_rdata,
  output wire        sl0_p1_en,
  output wire [7:0]  sl0_p1_addr,
  input  wire [31:0] sl0_p1_rdata,

  output wire        sl1_p0_en,
  output wire        sl1_p0_we,
  output wire [7:0]  sl1_p0_addr,
  output wire [3:0]  sl1_p0_wmask,
  output wire [31:0] sl1_p0_wdata,
  input  wire [31:0] sl1_p0_rdata,
  output wire        sl1_p1_en,
  output wire [7:0]  sl1_p1_addr,
  input  wire [31:0] sl1_p1_rdata,

  output reg         side_valid,
  output reg         side_first,
  output reg         side_token,
  output reg  [63:0] side_data
);

  // Token slots
  // A token goes to 64 plus the free-running cycle count, so its slot is
  // reused only after 64 cycles, well after its read 32 cycles later.
  reg  [5:0] write_slot;
  reg  [5:0] read_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 6'd0;
      read_slot  <= 6'd33;
    end else begin
      write_slot <= write_slot + 6'd1;
      read_slot  <= read_slot + 6'd1;
    end
  end

  // Line write
  wire [7:0] write_address = gate_token ? {2'b01, write_slot} : {2'b00, gate_half, gate_beat};

  assign sl0_p0_en    = gate_valid | gate_token;
  assign sl0_p0_we    = 1'b1;
  assign sl0_p0_addr  = write_address;
  assign sl0_p0_wmask = 4'hf;
  assign sl0_p0_wdata = gate_data[31:0];

  assign sl1_p0_en    = gate_valid | gate_token;
  assign sl1_p0_we    = 1'b1;
  assign sl1_p0_addr  = write_address;
  assign sl1_p0_wmask = 4'hf;
  assign sl1_p0_wdata = gate_data[63:32];

  // Peak of each half, two compare levels per stage
  wire [7:0] pair_max0 = (gate_data[7:0]   > gate_data[15:8])  ? gate_data[7:0]   : gate_data[15:8];
  wire [7:0] pair_max1 = (gate_data[23:16] > gate_data[31:24]) ? gate_data[23:16] : gate_data[31:24];
  wire [7:0] pair_max2 = (gate_data[39:32] > gate_data[47:40]) ? gate_data[39:32] : gate_data[47:40];
  wire [7:0] pair_max3 = (gate_data[55:48] > gate_data[63:56]) ? gate_data[55:48] : gate_data[63:56];
  wire [7:0] quad_max0 = (pair_max0 > pair_max1) ? pair_max0 : pair_max1;
  wire [7:0] quad_max1 = (pair_max2 > pair_max3) ? pair_max2 : pair_max3;

  reg        peak_stage_valid;
  reg        peak_stage_first;
  reg        peak_stage_half;
  reg [7:0]  peak_stage_max0;
  reg [7:0]  peak_stage_max1;
  reg [7:0]  level_pending;
  reg [7:0]  peak_half0;
  reg [7:0]  peak_half1;
  reg [7:0]  level_half0;
  reg [7:0]  level_half1;

  wire [7:0] beat_max     = (peak_stage_max0 > peak_stage_max1) ? peak_stage_max0 : peak_stage_max1;
  wire [7:0] running_peak = peak_stage_half ? peak_half1 : peak_half0;
  wire [7:0] next_peak    = (peak_stage_first || beat_max > running_peak) ? beat_max : running_peak;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_stage_valid <= 1'b0;
      peak_stage_first <= 1'b0;
      peak_stage_half  <= 1'b0;
      peak_stage_max0  <= 8'd0;
      peak_stage_max1  <= 8'd0;
      level_pending    <= 8'd0;
      peak_half0       <= 8'd0;
      peak_half1       <= 8'd0;
      level_half0      <= 8'd0;
      level_half1      <= 8'd0;
    end else begin
      peak_stage_valid <= gate_valid;
      peak_stage_first <= gate_first;
      peak_stage_half  <= gate_half;
      peak_stage_max0  <= quad_max0;
      peak_stage_max1  <= quad_max1;

      // level of the ping, taken from the token on the write side
      if (gate_token)
        level_pending <= gate_data[39:32];

      if (peak_stage_valid & ~peak_stage_half)
        peak_half0 <= next_peak;
      if (peak_stage_valid & peak_stage_half)
        peak_half1 <= next_peak;
      if (peak_stage_valid & peak_stage_first & ~peak_stage_half)
        level_half0 <= level_pending;
      if (peak_stage_valid & peak_stage_first & peak_stage_half)
        level_half1 <= level_pending;
    end
  end

  // Delay of the item tags to the read-back
  localparam DELAY = 31;

  reg [DELAY-1:0] delay_valid;
  reg [DELAY-1:0] delay_first;
  reg [DELAY-1:0] delay_token;
  reg [DELAY-1:0] delay_half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= {DELAY{1'b0}};
      delay_first <= {DELAY{1'b0}};
      delay_token <= {DELAY{1'b0}};
      delay_half  <= {DELAY{1'b0}};
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], gate_valid};
      delay_first <= {delay_first[DELAY-2:0], gate_first};
      delay_token <= {delay_token[DELAY-2:0], gate_token};
      delay_half  <= {delay_half[DELAY-2:0], gate_half};
    end
  end

  wire tail_valid = delay_valid[DELAY-1];
  wire tail_first = delay_first[DELAY-1];
  wire tail_token = delay_token[DELAY-1];
  wire tail_half  = delay_half[DELAY-1];

  // Read request
  reg       read_en;
  reg       read_valid;
  reg       read_first;
  reg       read_token;
  reg       read_half;
  reg [4:0] read_beat;
  reg [7:0] read_address;

  wire [4:0] tail_beat = tail_first ? 5'd0 : read_beat + 5'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en      <= 1'b0;
      read_valid   <= 1'b0;
      read_first   <= 1'b0;
      read_token   <= 1'b0;
      read_half    <= 1'b0;
      read_beat    <= 5'd0;
      read_address <= 8'd0;
    end else begin
      read_en    <= tail_valid | tail_token;
      read_valid <= tail_valid;
      read_first <= tail_first;
      read_token <= tail_token;
      read_half  <= tail_half;
      if (tail_valid)
        read_beat <= tail_beat;
      read_address <= tail_token ? {2'b01, read_slot} : {2'b00, tail_half, tail_beat};
    end
  end

  assign sl0_p1_en   = read_en;
  assign sl0_p1_addr = read_address;
  assign sl1_p1_en   = read_en;
  assign sl1_p1_addr = read_address;

  // Macro and data register stages
  reg       macro_valid;
  reg       macro_first;
  reg       macro_token;
  reg       macro_half;
  reg       data_valid;
  reg       data_token;
  reg       data_first;
  reg [7:0] threshold;

  // The threshold is taken when beat 0 is in the macro, after the last beat's
  // peak has settled and before the line two later can start its peak.
  wire [7:0] line_peak  = macro_half ? peak_half1 : peak_half0;
  wire [7:0] line_level = macro_half ? level_half1 : level_half0;
  wire [8:0] peak_less_level = {1'b0, line_peak} - {1'b0, line_level};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_first <= 1'b0;
      macro_token <= 1'b0;
      macro_half  <= 1'b0;
      data_valid  <= 1'b0;
      data_first  <= 1'b0;
      data_token  <= 1'b0;
      threshold   <= 8'd0;
    end else begin
      macro_valid <= read_valid;
      macro_first <= read_first;
      macro_token <= read_token;
      macro_half  <= read_half;
      data_valid  <= macro_valid;
      data_first  <= macro_first;
      data_token  <= macro_token;
      if (macro_valid & macro_first)
        threshold <= peak_less_level[8] ? 8'd0 : peak_less_level[7:0];
    end
  end

  // Sidelobe compare
  wire [63:0] read_data = {sl1_p1_rdata, sl0_p1_rdata};
  wire [63:0] kept_data;

  genvar beam;
  generate
    for (beam = 0; beam < 8; beam = beam + 1) begin : g_beam
      wire [7:0] sample = read_data[8*beam+7:8*beam];
      assign kept_data[8*beam+7:8*beam] = (sample >= threshold) ? sample : 8'd0;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
      side_first <= 1'b0;
      side_token <= 1'b0;
    end else begin
      side_valid <= data_valid;
      side_first <= data_valid & data_first;
      side_token <= data_token;
    end
  end

  always @(posedge clk) begin
    side_data <= data_token ? read_data : kept_data;
  end

endmodule
