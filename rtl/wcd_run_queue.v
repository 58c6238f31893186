// Run queue between the run builder and the labeler. Runs live in a ring of
// 132 flip-flop entries in four banks of 33, so the up to four runs of a
// cycle land in four different banks, and the two oldest wait in output
// registers that the ring refills one run a cycle. Header tokens wait beside
// the ring in four places, each holding a group of tokens with no run between
// them and the number of runs that came before it (plan, Run queue). The
// labeler takes every due place at once before the next run, and the taken
// tokens leave towards the region unit one a cycle.
module wcd_run_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  run_valid,
  input  wire [41:0] run_entry0,
  input  wire [41:0] run_entry1,
  input  wire [41:0] run_entry2,
  input  wire [41:0] run_entry3,
  output wire        queue_valid,
  output wire [40:0] queue_entry,
  input  wire        queue_pop,
  output wire        token_due,
  output wire        token_one,
  output wire        token_two,
  output wire        token_odd,
  input  wire        token_pop,
  input  wire [1:0]  token_lost,
  input  wire [41:0] token_counts,
  output wire        leave_waiting,
  output wire        leave_several,
  output wire        leave_lost,
  output wire        leave_follows,
  output wire        leave_first,
  output wire [15:0] leave_ping,
  output wire [14:0] leave_drops,
  output wire [41:0] leave_counts,
  input  wire        leave_pop,
  output reg         err_run_drop,
  output reg  [2:0]  err_run_drop_count
);

  // Four banks of 33 rows. A ring position is a row and a bank, and the
  // row wraps from 32 to 0.
  localparam ROWS      = 33;
  localparam ENTRIES   = 4 * ROWS;
  localparam TOKENS    = 4;
  localparam [5:0] LAST_ROW = ROWS - 1;

  // Output registers
  reg        head_valid;
  reg [40:0] head_entry;
  reg        next_valid;
  reg [40:0] next_entry;

  // Ring pointers and fill
  reg [1:0]  read_bank;
  reg [5:0]  read_row;
  reg [1:0]  write_bank;
  reg [5:0]  write_row;
  reg [7:0]  ring_count;
  reg [7:0]  occupancy;
  reg [14:0] drops_since_token;

  // Runs taken and runs popped, modulo 256, which mark a token's place
  reg [7:0]  runs_in;
  reg [7:0]  runs_out;

  assign queue_valid = head_valid;
  assign queue_entry = head_entry;

  // Admission
  // The limit is checked against the occupancy at the start of the cycle,
  // before this cycle's pop, so that it rests on registers alone. A token
  // comes alone in its cycle.
  wire is_token = run_valid[0] & run_entry0[41];
  wire [3:0] accept;
  assign accept[0] = run_valid[0] & ~is_token & (occupancy < ENTRIES);
  assign accept[1] = run_valid[1] & (occupancy < ENTRIES - 1);
  assign accept[2] = run_valid[2] & (occupancy < ENTRIES - 2);
  assign accept[3] = run_valid[3] & (occupancy < ENTRIES - 3);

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

  // Output registers after the pop
  wire pop = queue_pop & head_valid;
  wire ring_empty = (ring_count == 8'd0);
  wire kept_head_valid = pop ? next_valid : head_valid;
  wire kept_next_valid = ~pop & next_valid;
  wire [40:0] kept_head_entry = pop ? next_entry : head_entry;

  // Ring head
  reg [40:0] ring_head;

  // Refill
  // Every run passes through the ring, and the output registers take one
  // run a cycle from it. This keeps the pop, which arrives late, off the
  // write path into the 132 entries.
  wire ring_read = ~ring_empty & ~kept_next_valid;

  wire        head_valid_next = kept_head_valid | ring_read;
  wire [40:0] head_entry_next = kept_head_valid ? kept_head_entry : ring_head;
  wire        next_valid_next = kept_next_valid | (kept_head_valid & ring_read);
  wire [40:0] next_entry_next = kept_next_valid ? next_entry : ring_head;

  wire [2:0] ring_writes = accept_total;

  // Bank writes
  // Bank b takes the write whose ring position is b modulo four, and its row
  // follows from the write position alone: the write row for the banks at
  // or after the write bank, the row after it for the banks before.
  wire [5:0]  write_row_more = (write_row == LAST_ROW) ? 6'd0 : write_row + 6'd1;
  reg [3:0]   bank_write;
  reg [5:0]   bank_row [0:3];
  reg [40:0]  bank_data [0:3];
  reg [1:0]   bank_offset;
  integer     b;

  always @* begin
    for (b = 0; b < 4; b = b + 1) begin
      bank_offset   = b[1:0] - write_bank;
      bank_row[b]   = (b[1:0] < write_bank) ? write_row_more : write_row;
      bank_write[b] = accept[bank_offset];
      case (bank_offset)
        2'd0:    bank_data[b] = run_entry0[40:0];
        2'd1:    bank_data[b] = run_entry1[40:0];
        2'd2:    bank_data[b] = run_entry2[40:0];
        default: bank_data[b] = run_entry3[40:0];
      endcase
    end
  end

  // Storage
  // Each entry is written rarely and held for long, so each has its own
  // clock gate instead of a load enable on 41 flops.
  // The read index is a 6-bit row and a 2-bit bank, so the array spans all
  // 256 index values and the positions past the last row read as 0.
  wire [40:0] storage [0:255];

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [40:0] entry_data;
      localparam integer ROW = entry / 4;
      wire       entry_write = bank_write[entry % 4] & (bank_row[entry % 4] == ROW[5:0]);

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
    for (entry = ENTRIES; entry < 256; entry = entry + 1) begin : g_past
      assign storage[entry] = 41'd0;
    end
  endgenerate

  // Entry 4 r + b holds row r of bank b.
  always @*
    ring_head = storage[{read_row, read_bank}];

  // Pointers and counts
  // Each count moves by at most four up and one down, so every outcome is
  // formed ahead from the register and the late terms only select one.
  reg [7:0] occupancy_next;
  reg [7:0] ring_count_next;
  reg [2:0] write_bank_sum;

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
    // At most four writes a cycle, so the bank sum carries into the row
    // at most once.
    write_bank_sum = {1'b0, write_bank} + ring_writes;
  end

  wire [1:0] read_bank_more = read_bank + 2'd1;
  wire [5:0] read_row_more  = (read_bank != 2'd3) ? read_row : (read_row == LAST_ROW) ? 6'd0 : read_row + 6'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank  <= 2'd0;
      read_row   <= 6'd0;
      write_bank <= 2'd0;
      write_row  <= 6'd0;
      ring_count <= 8'd0;
      occupancy  <= 8'd0;
      runs_in    <= 8'd0;
      runs_out   <= 8'd0;
    end else begin
      read_bank  <= ring_read ? read_bank_more : read_bank;
      read_row   <= ring_read ? read_row_more : read_row;
      write_bank <= write_bank_sum[1:0];
      write_row  <= write_bank_sum[2] ? write_row_more : write_row;
      ring_count <= ring_count_next;
      occupancy  <= occupancy_next;
      runs_in    <= runs_in + {5'd0, accept_total};
      runs_out   <= runs_out + {7'd0, pop};
    end
  end

  // Output registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_entry <= 41'd0;
      next_valid <= 1'b0;
      next_entry <= 41'd0;
    end else begin
      head_valid <= head_valid_next;
      head_entry <= head_entry_next;
      next_valid <= next_valid_next;
      next_entry <= next_entry_next;
    end
  end

  // Token queue
  // A token with the next ping number joins the newest place while that
  // place has not been taken, no run has come since its last token and it
  // holds fewer than 63, so a place holds a group of tokens with consecutive
  // ping numbers and drops only before its first. Otherwise the token starts
  // a new place, and it is refused when all four places are in use. A
  // refused token keeps its drops counted for the next token. A place is in
  // use from its first token's arrival until its last member leaves.
  // Tokens wait at most about 130 cycles for a walk and come at least four
  // cycles apart, so legal input puts at most 33 in a place and keeps at
  // most two places in use. The count of 63 and the four places leave about
  // twice that.
  localparam [5:0] GROUP_MAX = 6'd63;

  reg [1:0]  token_write;
  reg [1:0]  token_taken;
  reg [1:0]  token_leave;
  reg [2:0]  token_used;
  reg [2:0]  token_waiting;
  reg [5:0]  leave_member;
  reg        runs_since_token;
  reg [15:0] token_next_ping;

  wire [7:0]  token_place [0:TOKENS-1];
  wire [14:0] token_held_drops [0:TOKENS-1];
  wire [15:0] token_held_ping [0:TOKENS-1];
  wire [5:0]  token_held_count [0:TOKENS-1];
  wire        token_held_first [0:TOKENS-1];
  wire        token_held_lost_first [0:TOKENS-1];
  wire        token_held_lost_second [0:TOKENS-1];
  wire [41:0] token_held_counts [0:TOKENS-1];

  // Arrival
  wire [1:0] token_tail    = token_write - 2'd1;
  wire       tail_open     = (token_waiting != 3'd0) & ~runs_since_token & (run_entry0[15:0] == token_next_ping) &
                             (token_held_count[token_tail] != GROUP_MAX);
  wire       token_join    = is_token & tail_open;
  wire       token_start   = is_token & ~tail_open & (token_used < TOKENS);
  wire       token_refused = is_token & ~tail_open & (token_used == TOKENS);
  wire       token_accept  = token_join | token_start;

  // Due places
  // Places never fall from the oldest token to the newest, so the due
  // places are always the oldest ones, and a pop takes them all. A token
  // that joins the newest place in the cycle in which that place is taken
  // is taken with it. The labeler needs only whether one, two or an odd
  // number of tokens are due. Each slot keeps whether it waits and compares
  // its own mark, and the flags are formed over slots, since they do not
  // depend on the order, to keep the pointers off the take path.
  wire [3:0] slot_due;
  wire [3:0] slot_one;
  wire [3:0] slot_two;
  wire [3:0] slot_odd;
  wire       join_due = token_join & (runs_in == runs_out);

  wire       due_place_one  = (slot_due == 4'b0001) | (slot_due == 4'b0010) | (slot_due == 4'b0100) | (slot_due == 4'b1000);
  wire       due_place_two  = (slot_due == 4'b0011) | (slot_due == 4'b0110) | (slot_due == 4'b1100) | (slot_due == 4'b1001);
  wire       due_singles    = ((slot_due & ~slot_one) == 4'b0000);
  wire       due_has_two    = ((slot_due & slot_two) != 4'b0000);

  assign token_due   = (slot_due != 4'b0000);
  assign token_one   = due_place_one & due_singles & ~join_due;
  assign token_two   = (~join_due & ((due_place_one & due_has_two) | (due_place_two & due_singles))) |
                       (join_due & due_place_one & due_singles);
  assign token_odd   = (^(slot_due & slot_odd)) ^ join_due;

  wire [2:0] place_take = token_pop ? ({2'b00, slot_due[0]} + {2'b00, slot_due[1]} +
                                       {2'b00, slot_due[2]} + {2'b00, slot_due[3]}) : 3'd0;

  // A token takes the first or second position of its take only as the
  // first member of the oldest place, as the second member of it, or as the
  // first member of the next place behind a place of one. Every later
  // position is lost.
  wire oldest_single = slot_one[token_taken];

  genvar slot;
  generate
    for (slot = 0; slot < TOKENS; slot = slot + 1) begin : g_token
      wire       arrive_clk;
      wire       count_clk;
      wire       take_clk;
      reg [38:0] slot_data;
      reg [5:0]  slot_count;
      reg        slot_waiting;
      reg        slot_first;
      reg        slot_lost_first;
      reg        slot_lost_second;
      reg [41:0] slot_counts;
      wire [1:0] slot_age   = slot - token_taken;
      wire       slot_start = token_start & (token_write == slot);
      wire       slot_join  = token_join & (token_tail == slot);
      wire       slot_take  = token_pop & slot_due[slot];

      assign slot_due[slot]       = slot_waiting & (token_place[slot] == runs_out);
      assign slot_one[slot]       = (slot_count == 6'd1);
      assign slot_two[slot]       = (slot_count == 6'd2);
      assign slot_odd[slot]       = slot_count[0];

      wcd_clock_gate u_arrive_gate (
        .clk         (clk),
        .enable      (slot_start),
        .test_enable (scan_en),
        .gated_clk   (arrive_clk)
      );

      wcd_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (slot_start | slot_join),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      wcd_clock_gate u_take_gate (
        .clk         (clk),
        .enable      (slot_take),
        .test_enable (scan_en),
        .gated_clk   (take_clk)
      );

      always @(posedge arrive_clk)
        slot_data <= {runs_in, drops_counted, run_entry0[15:0]};

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          slot_waiting <= 1'b0;
        else if (slot_start)
          slot_waiting <= 1'b1;
        else if (slot_take)
          slot_waiting <= 1'b0;
      end

      always @(posedge count_clk)
        slot_count <= slot_start ? 6'd1 : slot_count + 6'd1;

      // The oldest due place carries the counts of the ping that ends.
      always @(posedge take_clk) begin
        slot_first       <= (slot_age == 2'd0);
        slot_lost_first  <= (slot_age == 2'd0) ? token_lost[0] : ~((slot_age == 2'd1) & oldest_single) | token_lost[1];
        slot_lost_second <= (slot_age != 2'd0) | token_lost[1];
        slot_counts      <= token_counts;
      end

      assign token_place[slot]            = slot_data[38:31];
      assign token_held_drops[slot]       = slot_data[30:16];
      assign token_held_ping[slot]        = slot_data[15:0];
      assign token_held_count[slot]       = slot_count;
      assign token_held_first[slot]       = slot_first;
      assign token_held_lost_first[slot]  = slot_lost_first;
      assign token_held_lost_second[slot] = slot_lost_second;
      assign token_held_counts[slot]      = slot_counts;
    end
  endgenerate

  // Taken tokens leave one a cycle, member by member
  // The oldest taken place hands out its members in ping order, and only
  // its first member carries the place's drops and the take's counts. A
  // later member follows the token that left just before it, so its ping
  // number is that one's plus one, which the labeler forms.
  wire [2:0] token_pending      = token_used - token_waiting;
  wire [5:0] leave_member_more  = leave_member + 6'd1;
  wire       leave_member_first = (leave_member == 6'd0);
  wire       leave_member_last  = (leave_member_more == token_held_count[token_leave]);

  assign leave_waiting = (token_pending != 3'd0);
  assign leave_several = (token_pending > 3'd1) | (leave_waiting & ~leave_member_last);
  assign leave_lost    = leave_member_first ? token_held_lost_first[token_leave] :
                         (leave_member == 6'd1) ? token_held_lost_second[token_leave] : 1'b1;
  assign leave_follows = ~leave_member_first;
  assign leave_first   = leave_member_first & token_held_first[token_leave];
  assign leave_ping    = token_held_ping[token_leave];
  assign leave_drops   = leave_member_first ? token_held_drops[token_leave] : 15'd0;
  assign leave_counts  = token_held_counts[token_leave];

  wire token_left = leave_pop & leave_waiting;
  wire place_left = token_left & leave_member_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_write      <= 2'd0;
      token_taken      <= 2'd0;
      token_leave      <= 2'd0;
      token_used       <= 3'd0;
      token_waiting    <= 3'd0;
      leave_member     <= 6'd0;
      runs_since_token <= 1'b0;
      token_next_ping  <= 16'd0;
    end else begin
      if (token_start)
        token_write <= token_write + 2'd1;
      token_taken   <= token_taken + place_take[1:0];
      token_leave   <= token_leave + {1'b0, place_left};
      token_used    <= token_used + {2'b00, token_start} - {2'b00, place_left};
      token_waiting <= token_waiting + {2'b00, token_start} - place_take;
      if (place_left)
        leave_member <= 6'd0;
      else if (token_left)
        leave_member <= leave_member_more;
      if (token_accept) begin
        runs_since_token <= 1'b0;
        token_next_ping  <= run_entry0[15:0] + 16'd1;
      end else if (run_valid[0] & ~is_token) begin
        runs_since_token <= 1'b1;
      end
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
      if (token_accept)
        drops_since_token <= 15'd0;
      else
        drops_since_token <= drops_counted;
    end
  end

endmodule
