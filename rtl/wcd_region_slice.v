// One 32-bit word of every region record, kept in one RGN macro. A run reads
// its label's word on port 1, the word is combined with the run in two
// register stages and written back on port 0 three cycles after the read.
// The three writes still in flight at a read are forwarded, the two older
// ones in the first stage and the newest in the second, so runs of one label
// on consecutive cycles accumulate exactly.
module wcd_region_slice #(
  parameter WORD      = 0,
  parameter SUM_WIDTH = 9,
  parameter KEY_WIDTH = 9
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        run_valid,
  input  wire        run_new,
  input  wire [8:0]  run_label,
  input  wire [SUM_WIDTH-1:0] run_sum,
  input  wire [KEY_WIDTH-1:0] run_key,

  input  wire [31:0] rd_data,

  output wire        wr_en,
  output wire [8:0]  wr_addr,
  output wire [31:0] wr_data
);

  // Word fields
  // WORD 0: area, line_last; 1: intensity, beam_min; 2: beam_moment,
  // beam_max; 3: range_moment, line_first. run_sum is the length, intensity,
  // beam sum or length, and run_key the line, first beam, last beam or line.
  localparam [31:0] EMPTY_WORD = (WORD == 1) ? 32'hff000000 : 32'h00000000;

  // Run at the read
  reg        read_valid;
  reg        read_new;
  reg [8:0]  read_label;
  reg [SUM_WIDTH-1:0] read_sum;
  reg [KEY_WIDTH-1:0] read_key;

  // Run while its word comes out of the wrapper
  reg        data_valid;
  reg        data_new;
  reg [8:0]  data_label;
  reg [SUM_WIDTH-1:0] data_sum;
  reg [KEY_WIDTH-1:0] data_key;
  reg        data_hit1;
  reg        data_hit2;
  reg        data_hit3;

  // Run in the update stage
  reg        update_valid;
  reg [8:0]  update_label;
  reg        update_hit1;
  reg [31:0] update_base;

  // Words written in the last two cycles
  reg        last_valid;
  reg [8:0]  last_label;
  reg [31:0] last_word;
  reg [31:0] older_word;

  wire [31:0] new_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      data_valid   <= 1'b0;
      update_valid <= 1'b0;
      last_valid   <= 1'b0;
    end else begin
      read_valid   <= run_valid;
      data_valid   <= read_valid;
      update_valid <= data_valid;
      last_valid   <= update_valid;
    end
  end

  // Match flags against the runs one, two and three ahead
  always @(posedge clk) begin
    read_new   <= run_new;
    read_label <= run_label;
    read_sum   <= run_sum;
    read_key   <= run_key;

    data_new   <= read_new;
    data_label <= read_label;
    data_sum   <= read_sum;
    data_key   <= read_key;
    data_hit1  <= data_valid & (read_label == data_label);
    data_hit2  <= update_valid & (read_label == update_label);
    data_hit3  <= last_valid & (read_label == last_label);
  end

  // First stage: base word from the macro or the two older writes
  wire [31:0] data_base = data_new  ? EMPTY_WORD :
                          data_hit2 ? last_word  :
                          data_hit3 ? older_word :
                          rd_data;

  always @(posedge clk) begin
    update_label <= data_label;
    update_hit1  <= data_hit1 & ~data_new;
    update_base  <= data_base;
  end

  // Second stage: newest write, then the run
  wire [31:0] base = update_hit1 ? last_word : update_base;

  generate
    if (WORD == 0) begin : g_area
      reg  [SUM_WIDTH-1:0] update_sum;
      reg  [KEY_WIDTH-1:0] update_key;

      always @(posedge clk) begin
        update_sum <= data_sum;
        update_key <= data_key;
      end

      wire [16:0] area      = base[16:0] + {8'd0, update_sum};
      wire [8:0]  line_last = (update_key > base[25:17]) ? update_key : base[25:17];

      assign new_word = {6'd0, line_last, area};
    end else if (WORD == 3) begin : g_range
      // The first line of a label never changes after its first run, so the
      // run one ahead can lend it before that run's own write is done.
      reg  [8:0]  update_first;
      reg  [17:0] update_moment;

      wire [8:0]  data_first  = data_new  ? data_key :
                                data_hit1 ? update_first :
                                data_base[31:23];
      wire [8:0]  line_offset = data_key - data_first;
      wire [17:0] run_moment  = data_sum * line_offset;

      always @(posedge clk) begin
        update_first  <= data_first;
        update_moment <= run_moment;
      end

      wire [22:0] moment = {1'b0, base[21:0]} + {5'd0, update_moment};
      wire        full   = base[22] | moment[22];

      assign new_word = {update_first, full, full ? 22'h3fffff : moment[21:0]};
    end else begin : g_sum
      reg  [SUM_WIDTH-1:0] update_sum;
      reg  [KEY_WIDTH-1:0] update_key;

      always @(posedge clk) begin
        update_sum <= data_sum;
        update_key <= data_key;
      end

      wire [23:0] total = {1'b0, base[22:0]} + {{(24 - SUM_WIDTH){1'b0}}, update_sum};
      wire        full  = base[23] | total[23];
      wire [7:0]  beam  = update_key;
      wire [7:0]  bound;

      if (WORD == 1) begin : g_min
        assign bound = (beam < base[31:24]) ? beam : base[31:24];
      end else begin : g_max
        assign bound = (beam > base[31:24]) ? beam : base[31:24];
      end

      assign new_word = {bound, full, full ? 23'h7fffff : total[22:0]};
    end
  endgenerate

  assign wr_en   = update_valid;
  assign wr_addr = update_label;
  assign wr_data = new_word;

  always @(posedge clk) begin
    last_label  <= update_label;
    last_word   <= new_word;
    older_word  <= last_word;
  end

endmodule
