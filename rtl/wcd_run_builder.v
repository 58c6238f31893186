// Run builder, which turns the detection flags of each line into run entries.
// A beat waits one cycle for the first flag of the next beat, and three
// stages of a segmented prefix sum then give the intensity of every run
// within the beat. A pair of beams holds at most one run end, so the four
// pairs give up to four runs, which add the part carried from earlier beats
// and are packed into the low entries in order.
module wcd_run_builder (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        cfar_valid,
  input  wire        cfar_first,
  input  wire        cfar_last,
  input  wire        cfar_token,
  input  wire [63:0] cfar_data,
  input  wire [7:0]  cfar_detect,

  output reg  [3:0]  run_valid,
  output reg  [41:0] run_entry0,
  output reg  [41:0] run_entry1,
  output reg  [41:0] run_entry2,
  output reg  [41:0] run_entry3
);

  // Beat held for the look-ahead
  reg        hold_valid;
  reg        hold_first;
  reg        hold_last;
  reg        hold_token;
  reg [4:0]  hold_beat;
  reg [7:0]  hold_flags;
  reg [63:0] hold_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
      hold_last  <= 1'b0;
      hold_token <= 1'b0;
      hold_beat  <= 5'd0;
      hold_flags <= 8'd0;
    end else begin
      hold_valid <= cfar_valid;
      hold_first <= cfar_valid & cfar_first;
      hold_last  <= cfar_last;
      hold_token <= cfar_token;
      hold_flags <= cfar_valid ? cfar_detect : 8'd0;
      if (cfar_valid)
        hold_beat <= cfar_first ? 5'd0 : hold_beat + 5'd1;
    end
  end

  always @(posedge clk) begin
    hold_data <= cfar_data;
  end

  // Run ends, with the next beat's first flag
  wire       continues = hold_valid & ~hold_last & cfar_valid & ~cfar_first & cfar_detect[0];
  wire [7:0] run_end   = hold_flags & ~{continues, hold_flags[7:1]};

  // Segmented prefix sums. At level L, position k holds the sum over its run
  // within the 2^L beams ending at k, and linked[k] tells that the run goes on
  // left of them. Beams left of the beat count as detected, so a run that
  // reaches beam 0 links to whatever the previous beat carries.
  wire [7:0]  linked0;
  wire [63:0] sample0;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_level0
      assign sample0[8*k+7:8*k] = hold_flags[k] ? hold_data[8*k+7:8*k] : 8'd0;
      if (k == 0) begin : g_edge
        assign linked0[k] = hold_flags[k];
      end else begin : g_inner
        assign linked0[k] = hold_flags[k] & hold_flags[k-1];
      end
    end
  endgenerate

  // Level 1
  reg        scan1_valid;
  reg        scan1_first;
  reg        scan1_token;
  reg [4:0]  scan1_beat;
  reg [15:0] scan1_ping;
  reg [7:0]  scan1_end;
  reg        scan1_open;
  reg [7:0]  scan1_linked;
  reg [71:0] scan1_sample;
  reg [23:0] scan1_start;

  integer i;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan1_valid <= 1'b0;
      scan1_first <= 1'b0;
      scan1_token <= 1'b0;
      scan1_end   <= 8'd0;
      scan1_open  <= 1'b0;
    end else begin
      scan1_valid <= hold_valid;
      scan1_first <= hold_first;
      scan1_token <= hold_token;
      scan1_end   <= run_end;
      scan1_open  <= hold_flags[7] & ~run_end[7];
    end
  end

  always @(posedge clk) begin
    scan1_beat <= hold_beat;
    scan1_ping <= hold_data[15:0];
    for (i = 0; i < 8; i = i + 1) begin
      if (i == 0) begin
        scan1_linked[i]        <= linked0[i];
        scan1_sample[9*i+:9]   <= {1'b0, sample0[8*i+:8]};
        scan1_start[3*i+:3]    <= 3'd0;
      end else begin
        scan1_linked[i]        <= linked0[i] & linked0[i-1];
        scan1_sample[9*i+:9]   <= {1'b0, sample0[8*i+:8]} + (linked0[i] ? {1'b0, sample0[8*(i-1)+:8]} : 9'd0);
        scan1_start[3*i+:3]    <= linked0[i] ? i[2:0] - 3'd1 : i[2:0];
      end
    end
  end

  // Level 2
  reg        scan2_valid;
  reg        scan2_first;
  reg        scan2_token;
  reg [4:0]  scan2_beat;
  reg [15:0] scan2_ping;
  reg [7:0]  scan2_end;
  reg        scan2_open;
  reg [7:0]  scan2_linked;
  reg [79:0] scan2_sample;
  reg [23:0] scan2_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan2_valid <= 1'b0;
      scan2_first <= 1'b0;
      scan2_token <= 1'b0;
      scan2_end   <= 8'd0;
      scan2_open  <= 1'b0;
    end else begin
      scan2_valid <= scan1_valid;
      scan2_first <= scan1_first;
      scan2_token <= scan1_token;
      scan2_end   <= scan1_end;
      scan2_open  <= scan1_open;
    end
  end

  always @(posedge clk) begin
    scan2_beat <= scan1_beat;
    scan2_ping <= scan1_ping;
    for (i = 0; i < 8; i = i + 1) begin
      if (i < 2) begin
        scan2_linked[i]       <= scan1_linked[i];
        scan2_sample[10*i+:10] <= {1'b0, scan1_sample[9*i+:9]};
        scan2_start[3*i+:3]    <= scan1_linked[i] ? 3'd0 : scan1_start[3*i+:3];
      end else begin
        scan2_linked[i]       <= scan1_linked[i] & scan1_linked[i-2];
        scan2_sample[10*i+:10] <= {1'b0, scan1_sample[9*i+:9]} + (scan1_linked[i] ? {1'b0, scan1_sample[9*(i-2)+:9]} : 10'd0);
        scan2_start[3*i+:3]    <= scan1_linked[i] ? scan1_start[3*(i-2)+:3] : scan1_start[3*i+:3];
      end
    end
  end

  // Level 3, only at the run end of each pair and at beam 7
  reg        scan3_first;
  reg        scan3_token;
  reg [4:0]  scan3_beat;
  reg [15:0] scan3_ping;
  reg        scan3_open;
  reg [3:0]  scan3_found;
  reg [3:0]  scan3_upper;
  reg [3:0]  scan3_linked;
  reg [43:0] scan3_sample;
  reg [11:0] scan3_start;
  reg        scan3_last_linked;
  reg [10:0] scan3_last_sample;
  reg [2:0]  scan3_last_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan3_first <= 1'b0;
      scan3_token <= 1'b0;
      scan3_open  <= 1'b0;
      scan3_found <= 4'd0;
    end else begin
      scan3_first <= scan2_first;
      scan3_token <= scan2_token;
      scan3_open  <= scan2_valid & scan2_open;
      for (i = 0; i < 4; i = i + 1)
        scan3_found[i] <= scan2_valid & (scan2_end[2*i] | scan2_end[2*i+1]);
    end
  end

  reg [3:0]  select_linked;
  reg [39:0] select_sample;
  reg [11:0] select_start;
  reg [3:0]  below_linked;
  reg [39:0] below_sample;
  reg [11:0] below_start;

  // Pair p takes its upper beam if the run ends there
  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (scan2_end[2*i+1]) begin
        select_linked[i]        = scan2_linked[2*i+1];
        select_sample[10*i+:10] = scan2_sample[10*(2*i+1)+:10];
        select_start[3*i+:3]    = scan2_start[3*(2*i+1)+:3];
      end else begin
        select_linked[i]        = scan2_linked[2*i];
        select_sample[10*i+:10] = scan2_sample[10*(2*i)+:10];
        select_start[3*i+:3]    = scan2_start[3*(2*i)+:3];
      end
      if (i < 2) begin
        below_linked[i]        = 1'b1;
        below_sample[10*i+:10] = 10'd0;
        below_start[3*i+:3]    = 3'd0;
      end else if (scan2_end[2*i+1]) begin
        below_linked[i]        = scan2_linked[2*i-3];
        below_sample[10*i+:10] = scan2_sample[10*(2*i-3)+:10];
        below_start[3*i+:3]    = scan2_start[3*(2*i-3)+:3];
      end else begin
        below_linked[i]        = scan2_linked[2*i-4];
        below_sample[10*i+:10] = scan2_sample[10*(2*i-4)+:10];
        below_start[3*i+:3]    = scan2_start[3*(2*i-4)+:3];
      end
    end
  end

  always @(posedge clk) begin
    scan3_beat <= scan2_beat;
    scan3_ping <= scan2_ping;
    scan3_upper <= {scan2_end[7], scan2_end[5], scan2_end[3], scan2_end[1]};
    for (i = 0; i < 4; i = i + 1) begin
      scan3_linked[i]        <= select_linked[i] & below_linked[i];
      scan3_sample[11*i+:11] <= {1'b0, select_sample[10*i+:10]} + (select_linked[i] ? {1'b0, below_sample[10*i+:10]} : 11'd0);
      scan3_start[3*i+:3]    <= select_linked[i] ? below_start[3*i+:3] : select_start[3*i+:3];
    end
    scan3_last_linked <= scan2_linked[7] & scan2_linked[3];
    scan3_last_sample <= {1'b0, scan2_sample[79:70]} + (scan2_linked[7] ? {1'b0, scan2_sample[39:30]} : 11'd0);
    scan3_last_start  <= scan2_linked[7] ? scan2_start[11:9] : scan2_start[23:21];
  end

  // Part of the open run carried from earlier beats
  reg        carry_open;
  reg [15:0] carry_intensity;
  reg [7:0]  carry_start;

  // Line count of the ping
  reg [8:0]  line_count;
  reg [8:0]  line_current;

  wire [8:0] line_number = scan3_first ? line_count : line_current;

  // Runs that began in an earlier beat take over the carried part
  wire [163:0] pair_fields;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      wire        reach     = carry_open & scan3_linked[p];
      wire [2:0]  position  = 2*p + {2'd0, scan3_upper[p]};
      wire [15:0] intensity = {5'd0, scan3_sample[11*p+:11]} + (reach ? carry_intensity : 16'd0);
      wire [7:0]  first     = reach ? carry_start : {scan3_beat, scan3_start[3*p+:3]};
      assign pair_fields[41*p+:41] = {line_number, first, scan3_beat, position, intensity};
    end
  endgenerate

  wire reach_last = carry_open & scan3_last_linked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_open      <= 1'b0;
      carry_intensity <= 16'd0;
      carry_start     <= 8'd0;
      line_count      <= 9'd0;
      line_current    <= 9'd0;
    end else begin
      carry_open <= scan3_open;
      if (scan3_open) begin
        carry_intensity <= {5'd0, scan3_last_sample} + (reach_last ? carry_intensity : 16'd0);
        carry_start     <= reach_last ? carry_start : {scan3_beat, scan3_last_start};
      end

      if (scan3_token) begin
        line_count <= 9'd0;
      end else if (scan3_first) begin
        line_current <= line_count;
        if (line_count != 9'd511)
          line_count <= line_count + 9'd1;
      end
    end
  end

  // Runs by pair, or the token
  reg         pair_token;
  reg [15:0]  pair_ping;
  reg [3:0]   pair_valid;
  reg [163:0] pair_entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_token <= 1'b0;
      pair_valid <= 4'd0;
    end else begin
      pair_token <= scan3_token;
      pair_valid <= scan3_found;
    end
  end

  always @(posedge clk) begin
    pair_ping  <= scan3_ping;
    pair_entry <= pair_fields;
  end

  // Packing to the low entries
  wire [40:0] pair0 = pair_entry[40:0];
  wire [40:0] pair1 = pair_entry[81:41];
  wire [40:0] pair2 = pair_entry[122:82];
  wire [40:0] pair3 = pair_entry[163:123];

  wire [1:0] skip1 = {1'b0, pair_valid[0]};
  wire [1:0] skip2 = {1'b0, pair_valid[0]} + {1'b0, pair_valid[1]};

  reg [40:0] packed0;
  reg [40:0] packed1;
  reg [40:0] packed2;
  reg [40:0] packed3;
  reg [3:0]  packed_valid;

  always @(*) begin
    packed0 = pair3;
    if (pair_valid[0])
      packed0 = pair0;
    else if (pair_valid[1])
      packed0 = pair1;
    else if (pair_valid[2])
      packed0 = pair2;

    packed1 = pair3;
    if (pair_valid[1] & (skip1 == 2'd1))
      packed1 = pair1;
    else if (pair_valid[2] & (skip2 == 2'd1))
      packed1 = pair2;

    packed2 = pair3;
    if (pair_valid[2] & (skip2 == 2'd2))
      packed2 = pair2;

    packed3 = pair3;

    case (pair_valid)
      4'b0000: packed_valid = 4'b0000;
      4'b0001, 4'b0010, 4'b0100, 4'b1000: packed_valid = 4'b0001;
      4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: packed_valid = 4'b0011;
      4'b1111: packed_valid = 4'b1111;
      default: packed_valid = 4'b0111;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 4'd0;
    end else begin
      run_valid <= pair_token ? 4'b0001 : packed_valid;
    end
  end

  always @(posedge clk) begin
    run_entry0 <= pair_token ? {1'b1, 25'd0, pair_ping} : {1'b0, packed0};
    run_entry1 <= {1'b0, packed1};
    run_entry2 <= {1'b0, packed2};
    run_entry3 <= {1'b0, packed3};
  end

endmodule
