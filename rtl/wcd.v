// Water-column target and plume detector
module wcd #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,

  input  wire        beam_valid,
  input  wire        beam_first,
  input  wire        beam_header,
  input  wire [63:0] beam_data,

  output wire        mask_valid,
  output wire        mask_first,
  output wire [63:0] mask_data,
  output wire [7:0]  mask_detect,

  output wire        region_valid,
  input  wire        region_ready,
  output wire [63:0] region_data,
  output wire        region_last,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
