// Input register, line framing and range gate.
// Each beat is registered at the pins and then framed: beats are counted into
// lines, framing errors are flagged, lines that start too soon after the line
// two before are dropped, and every sample of a gated line is set to 0. A
// header becomes a settings token that travels with the beats.
module wcd_range_gate (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        beam_valid,
  input  wire        beam_first,
  input  wire        beam_header,
  input  wire [63:0] beam_data,

  input  wire [7:0]  cfg_level,
  input  wire [7:0]  cfg_alpha,

  output reg  [15:0] ping_number,
  output reg         err_short_line,
  output reg         err_stray_beat,
  output reg         err_line_rate,
  output reg         err_no_header,

  output reg         gate_valid,
  output reg         gate_first,
  output reg         gate_token,
  output reg         gate_half,
  output reg  [4:0]  gate_beat,
  output reg  [63:0] gate_data
);

  // Input register
  reg        in_valid;
  reg        in_first;
  reg        in_header;
  reg [63:0] in_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_first  <= 1'b0;
      in_header <= 1'b0;
    end else begin
      in_valid  <= beam_valid;
      in_first  <= beam_valid & beam_first & ~beam_header;
      in_header <= beam_valid & beam_header;
    end
  end

  always @(posedge clk) begin
    in_data <= beam_data;
  end

  // Framing state
  reg        line_open;
  reg        line_accepted;
  reg        line_gated;
  reg [4:0]  beat_count;
  reg        half;
  reg        header_seen;
  reg [8:0]  line_number;
  reg [8:0]  min_range;
  reg [5:0]  start_age_last;
  reg [5:0]  start_age_before;

  wire in_beat      = in_valid & ~in_header;
  wire line_start   = in_first;
  wire line_next    = in_beat & ~in_first & line_open;
  wire stray        = in_beat & ~in_first & ~line_open;
  wire line_cut     = line_open & (~in_valid | in_first | in_header);

  // The two line halves of the buffer are reused every second accepted line,
  // so a line may only start 35 cycles after the line two before it.
  wire rate_ok      = start_age_before >= 6'd35;
  wire accept       = line_start & rate_ok;
  wire gate_now     = ~header_seen | (line_number >= min_range);
  wire beat_taken   = accept | (line_next & line_accepted);
  wire gated        = line_start ? gate_now : line_gated;
  wire [4:0] beat_index = line_start ? 5'd0 : beat_count;

  wire [5:0] age_last_step   = (start_age_last == 6'd63) ? 6'd63 : start_age_last + 6'd1;
  wire [5:0] age_before_step = (start_age_before == 6'd63) ? 6'd63 : start_age_before + 6'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open        <= 1'b0;
      line_accepted    <= 1'b0;
      line_gated       <= 1'b0;
      beat_count       <= 5'd0;
      half             <= 1'b1;
      header_seen      <= 1'b0;
      line_number      <= 9'd0;
      min_range        <= 9'd0;
      ping_number      <= 16'd0;
      start_age_last   <= 6'd63;
      start_age_before <= 6'd63;
    end else begin
      // line framing
      if (line_start) begin
        line_open     <= 1'b1;
        line_accepted <= accept;
        beat_count    <= 5'd1;
      end else if (line_next) begin
        line_open  <= (beat_count != 5'd31);
        beat_count <= beat_count + 5'd1;
      end else if (line_cut) begin
        line_open <= 1'b0;
      end

      // accepted line: half, gate and line count
      if (accept) begin
        half       <= ~half;
        line_gated <= gate_now;
        if (line_number != 9'd511)
          line_number <= line_number + 9'd1;
      end

      // start times of the last two accepted lines
      if (accept) begin
        start_age_last   <= 6'd1;
        start_age_before <= age_last_step;
      end else begin
        start_age_last   <= age_last_step;
        start_age_before <= age_before_step;
      end

      // header: new ping
      if (in_header) begin
        header_seen <= 1'b1;
        line_number <= 9'd0;
        min_range   <= in_data[8:0];
        ping_number <= in_data[31:16];
      end
    end
  end

  // Framing errors, one pulse per event
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_short_line <= 1'b0;
      err_stray_beat <= 1'b0;
      err_line_rate  <= 1'b0;
      err_no_header  <= 1'b0;
    end else begin
      err_short_line <= line_cut;
      err_stray_beat <= stray;
      err_line_rate  <= line_start & ~rate_ok;
      err_no_header  <= accept & ~header_seen;
    end
  end

  // Gated beat or settings token
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_valid <= 1'b0;
      gate_first <= 1'b0;
      gate_token <= 1'b0;
      gate_half  <= 1'b0;
      gate_beat  <= 5'd0;
    end else begin
      gate_valid <= beat_taken;
      gate_first <= accept;
      gate_token <= in_header;
      gate_half  <= accept ? ~half : half;
      gate_beat  <= beat_index;
    end
  end

  always @(posedge clk) begin
    if (in_header)
      gate_data <= {16'd0, cfg_alpha, cfg_level, 7'd0, in_data[8:0], in_data[31:16]};
    else
      gate_data <= gated ? 64'd0 : in_data;
  end

endmodule
