// Record slices: four RGN words updated per labeled run, with the port 0 cycles
// that the runs leave free handed to the end-of-ping close. A token leaves
// after the last write of its ping.
module wcd_region (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         label_valid,
  input  wire         label_new,
  input  wire [8:0]   label_id,
  input  wire [8:0]   label_line,
  input  wire [7:0]   label_start,
  input  wire [7:0]   label_end,
  input  wire [15:0]  label_intensity,
  input  wire [14:0]  label_beam_sum,

  input  wire         token_valid,
  input  wire         token_end_active,
  input  wire [15:0]  token_end_ping,
  input  wire         token_end_half,
  input  wire         token_end_lost,
  input  wire [8:0]   token_end_labels,
  input  wire [15:0]  token_end_runs,
  input  wire [15:0]  token_end_drops,
  input  wire         token_end_label_full,
  input  wire         token_end_queue_drop,

  output wire         rgn0_p0_en,
  output wire         rgn0_p0_we,
  output wire [8:0]   rgn0_p0_addr,
  output wire [3:0]   rgn0_p0_wmask,
  output wire [31:0]  rgn0_p0_wdata,
  input  wire [31:0]  rgn0_p0_rdata,
  output wire         rgn0_p1_en,
  output wire [8:0]   rgn0_p1_addr,
  input  wire [31:0]  rgn0_p1_rdata,

  output wire         rgn1_p0_en,
  output wire         rgn1_p0_we,
  output wire [8:0]   rgn1_p0_addr,
  output wire [3:0]   rgn1_p0_wmask,
  output wire [31:0]  rgn1_p0_wdata,
  input  wire [31:0]  rgn1_p0_rdata,
  output wire         rgn1_p1_en,
  output wire [8:0]   rgn1_p1_addr,
  input  wire [31:0]  rgn1_p1_rdata,

  output wire         rgn2_p0_en,
  output wire         rgn2_p0_we,
  output wire [8:0]   rgn2_p0_addr,
  output wire [3:0]   rgn2_p0_wmask,
  output wire [31:0]  rgn2_p0_wdata,
  input  wire [31:0]  rgn2_p0_rdata,
  output wire         rgn2_p1_en,
  output wire [8:0]   rgn2_p1_addr,
  input  wire [31:0]  rgn2_p1_rdata,

  output wire         rgn3_p0_en,
  output wire         rgn3_p0_we,
  output wire [8:0]   rgn3_p0_addr,
  output wire [3:0]   rgn3_p0_wmask,
  output wire [31:0]  rgn3_p0_wdata,
  input  wire [31:0]  rgn3_p0_rdata,
  output wire         rgn3_p1_en,
  output wire [8:0]   rgn3_p1_addr,
  input  wire [31:0]  rgn3_p1_rdata,

  output wire         close_token_valid,
  output wire         close_token_active,
  output wire [15:0]  close_token_ping,
  output wire         close_token_half,
  output wire         close_token_lost,
  output wire [8:0]   close_token_labels,
  output wire [15:0]  close_token_runs,
  output wire [15:0]  close_token_drops,
  output wire         close_token_label_full,
  output wire         close_token_queue_drop,
  output wire [1:0]   close_token_busy,

  output wire [2:0]   close_rgn_busy,
  input  wire         close_rgn_en,
  input  wire         close_rgn_we,
  input  wire [8:0]   close_rgn_addr,
  input  wire [127:0] close_rgn_wdata,
  output wire [127:0] close_rgn_rdata
);

  // Run fields by word
  wire [8:0] run_length = {1'b0, label_end} - {1'b0, label_start} + 9'd1;

  wire        write0_en;
  wire        write1_en;
  wire        write2_en;
  wire        write3_en;
  wire [8:0]  write0_addr;
  wire [8:0]  write1_addr;
  wire [8:0]  write2_addr;
  wire [8:0]  write3_addr;
  wire [31:0] write0_data;
  wire [31:0] write1_data;
  wire [31:0] write2_data;
  wire [31:0] write3_data;

  wcd_region_slice #(.WORD(0), .SUM_WIDTH(9), .KEY_WIDTH(9)) u_slice0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .run_valid (label_valid),
    .run_new   (label_new),
    .run_label (label_id),
    .run_sum   (run_length),
    .run_key   (label_line),
    .rd_data   (rgn0_p1_rdata),
    .wr_en     (write0_en),
    .wr_addr   (write0_addr),
    .wr_data   (write0_data)
  );

  wcd_region_slice #(.WORD(1), .SUM_WIDTH(16), .KEY_WIDTH(8)) u_slice1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .run_valid (label_valid),
    .run_new   (label_new),
    .run_label (label_id),
    .run_sum   (label_intensity),
    .run_key   (label_start),
    .rd_data   (rgn1_p1_rdata),
    .wr_en     (write1_en),
    .wr_addr   (write1_addr),
    .wr_data   (write1_data)
  );

  wcd_region_slice #(.WORD(2), .SUM_WIDTH(15), .KEY_WIDTH(8)) u_slice2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .run_valid (label_valid),
    .run_new   (label_new),
    .run_label (label_id),
    .run_sum   (label_beam_sum),
    .run_key   (label_end),
    .rd_data   (rgn2_p1_rdata),
    .wr_en     (write2_en),
    .wr_addr   (write2_addr),
    .wr_data   (write2_data)
  );

  wcd_region_slice #(.WORD(3), .SUM_WIDTH(9), .KEY_WIDTH(9)) u_slice3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .run_valid (label_valid),
    .run_new   (label_new),
    .run_label (label_id),
    .run_sum   (run_length),
    .run_key   (label_line),
    .rd_data   (rgn3_p1_rdata),
    .wr_en     (write3_en),
    .wr_addr   (write3_addr),
    .wr_data   (write3_data)
  );

  // Reads of the live ping
  assign rgn0_p1_en   = label_valid;
  assign rgn1_p1_en   = label_valid;
  assign rgn2_p1_en   = label_valid;
  assign rgn3_p1_en   = label_valid;
  assign rgn0_p1_addr = label_id;
  assign rgn1_p1_addr = label_id;
  assign rgn2_p1_addr = label_id;
  assign rgn3_p1_addr = label_id;

  // Port 0: slice writes first, then the close
  assign rgn0_p0_en    = write0_en | close_rgn_en;
  assign rgn1_p0_en    = write1_en | close_rgn_en;
  assign rgn2_p0_en    = write2_en | close_rgn_en;
  assign rgn3_p0_en    = write3_en | close_rgn_en;
  assign rgn0_p0_we    = write0_en | close_rgn_we;
  assign rgn1_p0_we    = write1_en | close_rgn_we;
  assign rgn2_p0_we    = write2_en | close_rgn_we;
  assign rgn3_p0_we    = write3_en | close_rgn_we;
  assign rgn0_p0_addr  = write0_en ? write0_addr : close_rgn_addr;
  assign rgn1_p0_addr  = write1_en ? write1_addr : close_rgn_addr;
  assign rgn2_p0_addr  = write2_en ? write2_addr : close_rgn_addr;
  assign rgn3_p0_addr  = write3_en ? write3_addr : close_rgn_addr;
  assign rgn0_p0_wmask = 4'hf;
  assign rgn1_p0_wmask = 4'hf;
  assign rgn2_p0_wmask = 4'hf;
  assign rgn3_p0_wmask = 4'hf;
  assign rgn0_p0_wdata = write0_en ? write0_data : close_rgn_wdata[31:0];
  assign rgn1_p0_wdata = write1_en ? write1_data : close_rgn_wdata[63:32];
  assign rgn2_p0_wdata = write2_en ? write2_data : close_rgn_wdata[95:64];
  assign rgn3_p0_wdata = write3_en ? write3_data : close_rgn_wdata[127:96];

  assign close_rgn_rdata = {rgn3_p0_rdata, rgn2_p0_rdata, rgn1_p0_rdata, rgn0_p0_rdata};

  // Port 0 writes of the live ping in the next three cycles
  reg busy_in1;
  reg busy_in2;
  reg busy_in3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_in1 <= 1'b0;
      busy_in2 <= 1'b0;
      busy_in3 <= 1'b0;
    end else begin
      busy_in1 <= label_valid;
      busy_in2 <= busy_in1;
      busy_in3 <= busy_in2;
    end
  end

  assign close_rgn_busy = {busy_in1, busy_in2, busy_in3};

  // Token delay
  // Three stages match the slices, so the token leaves in the cycle after the
  // last write of its ping.
  localparam TOKEN_BITS   = 62;
  localparam TOKEN_ACTIVE = 61;
  localparam TOKEN_HALF   = 44;
  localparam TOKEN_LOST   = 43;

  wire [TOKEN_BITS-1:0] token_fields = {
    token_end_active, token_end_ping, token_end_half, token_end_lost,
    token_end_labels, token_end_runs, token_end_drops,
    token_end_label_full, token_end_queue_drop
  };

  reg                  token1_valid;
  reg                  token2_valid;
  reg                  token3_valid;
  reg [TOKEN_BITS-1:0] token1_fields;
  reg [TOKEN_BITS-1:0] token2_fields;
  reg [TOKEN_BITS-1:0] token3_fields;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token1_valid <= 1'b0;
      token2_valid <= 1'b0;
      token3_valid <= 1'b0;
    end else begin
      token1_valid <= token_valid;
      token2_valid <= token1_valid;
      token3_valid <= token2_valid;
    end
  end

  always @(posedge clk) begin
    token1_fields <= token_fields;
    token2_fields <= token1_fields;
    token3_fields <= token2_fields;
  end

  assign close_token_valid = token3_valid;
  assign {close_token_active, close_token_ping, close_token_half, close_token_lost,
          close_token_labels, close_token_runs, close_token_drops,
          close_token_label_full, close_token_queue_drop} = token3_fields;

  // Halves of closes still on their way
  // The token at the input counts too, since the labeler may ask for that
  // half with its next token in the very next cycle.
  wire token0_closes = token_valid & token_end_active & ~token_end_lost;
  wire token1_closes = token1_valid & token1_fields[TOKEN_ACTIVE] & ~token1_fields[TOKEN_LOST];
  wire token2_closes = token2_valid & token2_fields[TOKEN_ACTIVE] & ~token2_fields[TOKEN_LOST];
  wire token3_closes = token3_valid & token3_fields[TOKEN_ACTIVE] & ~token3_fields[TOKEN_LOST];

  assign close_token_busy[0] = (token0_closes & ~token_end_half) |
                               (token1_closes & ~token1_fields[TOKEN_HALF]) |
                               (token2_closes & ~token2_fields[TOKEN_HALF]) |
                               (token3_closes & ~token3_fields[TOKEN_HALF]);
  assign close_token_busy[1] = (token0_closes & token_end_half) |
                               (token1_closes & token1_fields[TOKEN_HALF]) |
                               (token2_closes & token2_fields[TOKEN_HALF]) |
                               (token3_closes & token3_fields[TOKEN_HALF]);

endmodule
