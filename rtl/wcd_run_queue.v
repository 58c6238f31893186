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

  wire [3:0] dropped = run_valid & ~accept & {3'b111, ~is_token};
  wire [2:0] drop_total = {2'b00, dropped[0]} + {2'b00, dropped[1]} + {2'b00, dropped[2]} + {2'b00, dropped[3]};
  wire [2:0] accept_total = {2'b00, accept[0]} + {2'b00, accept[1]} + {2'b00, accept[2]} + {2'b00, accept[3]};

  wire [56:0] token_entry = {run_entry0[56:31], drops_since_token, run_entry0[15:0]};
  wire [56:0] write_entry0 = is_token ? token_entry : run_entry0;

  // Output registers after the pop
  wire pop = queue_pop & head_valid;
  wire ring_empty = (ring_count == 8'd0);
  wire kept_head_valid = pop ? next_valid : head_valid;
  wire kept_next_valid = ~pop & next_valid;
  wire [1:0] kept_count = {1'b0, kept_head_valid} + {1'b0, kept_next_valid};

  // Ring head, read through a 32-to-1 mux per bank and a 4-to-1 across banks
  reg [56:0] ring_head;

  // Refill
  // The ring is only used while both output registers are full, so at most
  // one slot is free after a pop while the ring holds entries.
  wire ring_read = ~ring_empty & ~kept_next_valid;
  wire [1:0] free_slots = 2'd2 - kept_count;
  wire [1:0] absorbed = ~ring_empty ? 2'd0 : (accept_total < {1'b0, free_slots}) ? accept_total[1:0] : free_slots;

  wire [56:0] kept_head_entry = pop ? next_entry : head_entry;
  wire        head_valid_next = kept_head_valid | (absorbed != 2'd0);
  wire [56:0] head_entry_next = kept_head_valid ? kept_head_entry : write_entry0;
  wire        next_valid_next = kept_next_valid | ring_read | (absorbed == 2'd2) | (kept_head_valid & (absorbed == 2'd1));

  reg [56:0] next_entry_next;

  always @* begin
    if (kept_next_valid)
      next_entry_next = next_entry;
    else if (ring_read)
      next_entry_next = ring_head;
    else if (kept_head_valid)
      next_entry_next = write_entry0;
    else
      next_entry_next = run_entry1;
  end

  wire [2:0] ring_writes = accept_total - {1'b0, absorbed};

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
      bank_source   = bank_offset + absorbed;
      bank_row[b]   = write_pointer[6:2] + {4'd0, (b[1:0] < write_pointer[1:0])};
      bank_write[b] = ({1'b0, bank_offset} < ring_writes);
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
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 7'd0;
      write_pointer <= 7'd0;
      ring_count    <= 8'd0;
      occupancy     <= 8'd0;
    end else begin
      read_pointer  <= read_pointer + {6'd0, ring_read};
      write_pointer <= write_pointer + {4'd0, ring_writes};
      ring_count    <= ring_count + {5'd0, ring_writes} - {7'd0, ring_read};
      occupancy     <= occupancy + {5'd0, accept_total} - {7'd0, pop};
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
      else if (drops_since_token > 15'h7fff - {12'd0, drop_total})
        drops_since_token <= 15'h7fff;
      else
        drops_since_token <= drops_since_token + {12'd0, drop_total};
    end
  end

endmodule
