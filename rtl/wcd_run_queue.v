// Run queue between the run builder and the labeler. Entries live in a ring
// of 128 flip-flop entries in four banks of 32, so the up to four entries of
// a cycle land in four different banks. The two oldest entries are kept in
// output registers (head and next), and the ring refills them one entry a
// cycle. Runs are dropped once the queue holds 124 entries, which keeps room
// for header tokens; each token carries the number of runs dropped since the
// token before it.
module wcd_run_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  run_valid,
  input  wire [56:0] run_entry0,
  input  wire [56:0] run_entry1,
  input  wire [56:0] run_entry2,
  input  wire [56:0] run_entry3,
  output wire        queue_valid,
  output wire [56:0] queue_entry,
  output wire        queue_next_valid,
  output wire [56:0] queue_next_entry,
  input  wire        queue_pop,
  output reg         err_run_drop,
  output reg  [2:0]  err_run_drop_count
);

  localparam RUN_LIMIT = 124;

  // Output registers
  reg        head_valid;
  reg [56:0] head_entry;
  reg        next_valid;
  reg [56:0] next_entry;

  // Ring pointers and fill
  reg [6:0]  read_pointer;
  reg [6:0]  write_pointer;
  reg [7:0]  ring_count;
  reg [7:0]  occupancy;
  reg [14:0] drops_since_token;

  assign queue_valid      = head_valid;
  assign queue_entry      = head_entry;
  assign queue_next_valid = next_valid;
  assign queue_next_entry = next_entry;

  // Admission
  // The limit is checked against the occupancy at the start of the cycle,
  // before this cycle's pop, so that it rests on registers alone.
  wire is_token = run_valid[0] & run_entry0[56];
  wire [3:0] accept;
  assign accept[0] = run_valid[0] & (is_token ? (occupancy < 8'd128) : (occupancy < RUN_LIMIT));
  assign accept[1] = run_valid[1] & (occupancy < RUN_LIMIT - 1);
  assign accept[2] = run_valid[2] & (occupancy < RUN_LIMIT - 2);
  assign accept[3] = run_valid[3] & (occupancy < RUN_LIMIT - 3);

  // Valid entries are contiguous from entry 0 and the limits fall with the
  // entry number, so the accepted entries are a prefix and the dropped ones
  // the rest.
  wire [2:0] valid_total  = run_valid[3] ? 3'd4 : run_valid[2] ? 3'd3 : run_valid[1] ? 3'd2 : {2'b00, run_valid[0]};
  wire [2:0] accept_total = accept[3] ? 3'd4 : accept[2] ? 3'd3 : accept[1] ? 3'd2 : {2'b00, accept[0]};
  wire [2:0] drop_total   = is_token ? 3'd0 : valid_total - accept_total;

  // Drops since the last token
  // The count of drops since the last token is kept one cycle behind, from
  // the registered count of each cycle, and a token adds the last cycle's
  // drops as it is written. This keeps the sum off the admission path.
  wire [3:0]  drops_low     = {1'b0, drops_since_token[2:0]} + {1'b0, err_run_drop_count};
  wire [11:0] drops_high    = drops_since_token[14:3];
  wire [11:0] drops_higher  = drops_high + 12'd1;
  wire        drops_full    = drops_low[3] & (drops_high == 12'hfff);
  wire [14:0] drops_counted = drops_full ? 15'h7fff : {(drops_low[3] ? drops_higher : drops_high), drops_low[2:0]};

  wire [56:0] token_entry = {run_entry0[56:31], drops_counted, run_entry0[15:0]};
  wire [56:0] write_entry0 = is_token ? token_entry : run_entry0;

  // Output registers after the pop
  wire pop = queue_pop & head_valid;
  wire ring_empty = (ring_count == 8'd0);
  wire kept_head_valid = pop ? next_valid : head_valid;
  wire kept_next_valid = ~pop & next_valid;
  wire [56:0] kept_head_entry = pop ? next_entry : head_entry;

  // Ring head, read through a 32-to-1 mux per bank and a 4-to-1 across banks
  reg [56:0] ring_head;

  // Refill
  // Every entry passes through the ring, and the output registers take one
  // entry a cycle from it. This keeps the pop, which arrives late, off the
  // write path into the 128 entries.
  wire ring_read = ~ring_empty & ~kept_next_valid;

  wire        head_valid_next = kept_head_valid | ring_read;
  wire [56:0] head_entry_next = kept_head_valid ? kept_head_entry : ring_head;
  wire        next_valid_next = kept_next_valid | (kept_head_valid & ring_read);
  wire [56:0] next_entry_next = kept_next_valid ? next_entry : ring_head;

  wire [2:0] ring_writes = accept_total;

  // Bank writes
  // Bank b takes the write whose ring position is b modulo four, and its row
  // follows from the write pointer alone.
  reg [3:0]   bank_write;
  reg [4:0]   bank_row [0:3];
  reg [56:0]  bank_data [0:3];
  reg [1:0]   bank_offset;
  reg [1:0]   bank_source;
  integer     b;

  always @* begin
    for (b = 0; b < 4; b = b + 1) begin
      bank_offset   = b[1:0] - write_pointer[1:0];
      bank_source   = bank_offset;
      bank_row[b]   = write_pointer[6:2] + {4'd0, (b[1:0] < write_pointer[1:0])};
      bank_write[b] = accept[bank_offset];
      case (bank_source)
        2'd0:    bank_data[b] = write_entry0;
        2'd1:    bank_data[b] = run_entry1;
        2'd2:    bank_data[b] = run_entry2;
        default: bank_data[b] = run_entry3;
      endcase
    end
  end

  // Storage
  // Each entry is written rarely and held for long, so each has its own
  // clock gate instead of a load enable on 57 flops.
  wire [56:0] storage [0:127];

  genvar entry;
  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [56:0] entry_data;
      localparam integer ROW = entry / 4;
      wire       entry_write = bank_write[entry % 4] & (bank_row[entry % 4] == ROW[4:0]);

      wcd_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        entry_data <= bank_data[entry % 4];

      assign storage[entry] = entry_data;
    end
  endgenerate

  always @*
    ring_head = storage[read_pointer];

  // Pointers and counts
  // Each count moves by at most four up and one down, so every outcome is
  // formed ahead from the register and the late terms only select one.
  reg [7:0] occupancy_next;
  reg [7:0] ring_count_next;
  reg [6:0] write_pointer_next;

  always @* begin
    case ({accept_total, pop})
      4'b000_1: occupancy_next = occupancy - 8'd1;
      4'b001_0: occupancy_next = occupancy + 8'd1;
      4'b010_1: occupancy_next = occupancy + 8'd1;
      4'b010_0: occupancy_next = occupancy + 8'd2;
      4'b011_1: occupancy_next = occupancy + 8'd2;
      4'b011_0: occupancy_next = occupancy + 8'd3;
      4'b100_1: occupancy_next = occupancy + 8'd3;
      4'b100_0: occupancy_next = occupancy + 8'd4;
      default:  occupancy_next = occupancy;
    endcase
    case ({ring_writes, ring_read})
      4'b000_1: ring_count_next = ring_count - 8'd1;
      4'b001_0: ring_count_next = ring_count + 8'd1;
      4'b010_1: ring_count_next = ring_count + 8'd1;
      4'b010_0: ring_count_next = ring_count + 8'd2;
      4'b011_1: ring_count_next = ring_count + 8'd2;
      4'b011_0: ring_count_next = ring_count + 8'd3;
      4'b100_1: ring_count_next = ring_count + 8'd3;
      4'b100_0: ring_count_next = ring_count + 8'd4;
      default:  ring_count_next = ring_count;
    endcase
    case (ring_writes)
      3'd1:    write_pointer_next = write_pointer + 7'd1;
      3'd2:    write_pointer_next = write_pointer + 7'd2;
      3'd3:    write_pointer_next = write_pointer + 7'd3;
      3'd4:    write_pointer_next = write_pointer + 7'd4;
      default: write_pointer_next = write_pointer;
    endcase
  end

  wire [6:0] read_pointer_more = read_pointer + 7'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 7'd0;
      write_pointer <= 7'd0;
      ring_count    <= 8'd0;
      occupancy     <= 8'd0;
    end else begin
      read_pointer  <= ring_read ? read_pointer_more : read_pointer;
      write_pointer <= write_pointer_next;
      ring_count    <= ring_count_next;
      occupancy     <= occupancy_next;
    end
  end

  // Output registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_entry <= 57'd0;
      next_valid <= 1'b0;
      next_entry <= 57'd0;
    end else begin
      head_valid <= head_valid_next;
      head_entry <= head_entry_next;
      next_valid <= next_valid_next;
      next_entry <= next_entry_next;
    end
  end

  // Drop reporting
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_since_token  <= 15'd0;
      err_run_drop       <= 1'b0;
      err_run_drop_count <= 3'd0;
    end else begin
      err_run_drop       <= (drop_total != 3'd0);
      err_run_drop_count <= drop_total;
      if (accept[0] & is_token)
        drops_since_token <= 15'd0;
      else
        drops_since_token <= drops_counted;
    end
  end

endmodule
