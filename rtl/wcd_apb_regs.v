// APB register file on pclk.
// The response of every access is loaded into flops in the setup phase, so
// reads and writes complete without wait states and no path runs from the APB
// inputs to its outputs. CONFIG lives here; its transfers to the core and the
// status snapshot that comes back are handled by the crossing unit.
module wcd_apb_regs (
  input  wire         pclk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output reg  [31:0]  apb_prdata,
  output reg          apb_pready,
  output reg          apb_pslverr,

  output reg  [7:0]   config_level,
  output reg  [7:0]   config_alpha,
  output wire         config_write,
  output wire         clear_write,
  input  wire         config_pending,
  input  wire         clear_pending,

  input  wire         core_seen_rst_n,
  input  wire         status_valid,
  input  wire [7:0]   status_sticky,
  input  wire         status_close_busy,
  input  wire [15:0]  status_ping_number,
  input  wire [15:0]  status_pings_sent,
  input  wire [127:0] status_counts
);

  localparam [31:0] BLOCK_ID = 32'h57434401;

  localparam [9:0] WORD_ID      = 10'd0;
  localparam [9:0] WORD_CONFIG  = 10'd1;
  localparam [9:0] WORD_CONTROL = 10'd2;
  localparam [9:0] WORD_XFER    = 10'd3;
  localparam [9:0] WORD_STATUS  = 10'd4;
  localparam [9:0] WORD_PING    = 10'd5;

  // Address decode
  wire [9:0] word = apb_paddr[11:2];

  // COUNT[k] sits at words 8 to 15
  wire       count_hit = (word[9:3] == 7'd1);
  wire [2:0] count_index = word[2:0];

  wire mapped = (word <= WORD_PING) | count_hit;
  wire writable = (word == WORD_CONFIG) | (word == WORD_CONTROL);
  wire access_error = ~mapped | (apb_pwrite & ~writable);

  // Writes take effect at the edge that completes the transfer
  wire write_done = apb_psel & apb_penable & apb_pready & apb_pwrite;
  assign config_write = write_done & (word == WORD_CONFIG);
  assign clear_write = write_done & (word == WORD_CONTROL) & apb_pwdata[0];

  // CONFIG on its own gated clock
  // The gate is also open in reset, so the reset value is taken at a clock
  // edge too. A simulator that starts with the reset already low sees no
  // reset edge and would otherwise leave CONFIG at its start value.
  wire config_clk;

  wcd_clock_gate u_config_gate (
    .clk         (pclk),
    .enable      (config_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_level <= 8'h30;
      config_alpha <= 8'h30;
    end else begin
      config_level <= apb_pwdata[7:0];
      config_alpha <= apb_pwdata[15:8];
    end
  end

  // Read data
  reg [31:0] read_data;

  always @(*) begin
    case (word)
      WORD_ID:     read_data = BLOCK_ID;
      WORD_CONFIG: read_data = {16'd0, config_alpha, config_level};
      WORD_XFER:   read_data = {30'd0, clear_pending, config_pending};
      WORD_STATUS: read_data = {21'd0, status_valid, ~core_seen_rst_n, status_close_busy, status_sticky};
      WORD_PING:   read_data = {status_pings_sent, status_ping_number};
      default:     read_data = count_hit ? {16'd0, status_counts[16*count_index +: 16]} : 32'd0;
    endcase
  end

  // Response, loaded in the setup phase
  // The flops load in any cycle with apb_psel high and apb_pready low, so an
  // access that began while the register file was in reset waits and then
  // completes.
  wire respond = apb_psel & ~apb_pready;

  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= respond;
      if (respond) begin
        apb_pslverr <= access_error;
        apb_prdata <= (apb_pwrite | access_error) ? 32'd0 : read_data;
      end
    end
  end

endmodule
