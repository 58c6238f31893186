// Crossings between the register file on pclk and the core on clk.
// CONFIG and CLEAR go to the core and a status snapshot comes back, each over
// a four-phase request and acknowledge handshake whose data is a held word that
// the receiver copies after its synchronized request. The core uses the CONFIG
// defaults until the first transfer after its reset. Error pulses set sticky
// bits and count in saturating counters, and their snapshot is sent again as
// soon as the previous one is acknowledged.
module wcd_cdc (
  input  wire         clk,
  input  wire         rst_n,

  output wire [7:0]   cfg_level,
  output wire [7:0]   cfg_alpha,

  input  wire         err_short_line,
  input  wire         err_stray_beat,
  input  wire         err_line_rate,
  input  wire         err_no_header,
  input  wire         err_run_drop,
  input  wire [2:0]   err_run_drop_count,
  input  wire         err_label_full,
  input  wire         err_overrun,
  input  wire         err_region_stall,
  input  wire         close_busy,
  input  wire [15:0]  ping_number,
  input  wire         ping_sent,

  input  wire         pclk,
  input  wire         apb_rst_n,
  input  wire         core_seen_rst_n,

  input  wire [7:0]   config_level,
  input  wire [7:0]   config_alpha,
  input  wire         config_write,
  input  wire         clear_write,
  output wire         config_pending,
  output wire         clear_pending,

  output reg          status_valid,
  output wire [7:0]   status_sticky,
  output wire         status_close_busy,
  output wire [15:0]  status_ping_number,
  output wire [15:0]  status_pings_sent,
  output wire [127:0] status_counts
);

  localparam [7:0] DEFAULT_LEVEL = 8'h30;
  localparam [7:0] DEFAULT_ALPHA = 8'h30;

  // Handshakes
  reg          cfg_req;
  reg  [16:0]  cfg_held;
  reg          cfg_ack;
  reg          status_req;
  reg  [168:0] status_held;
  reg          status_ack;

  // Register side, on pclk

  // Settings sender
  reg         cfg_load;
  reg         config_owed;
  reg         clear_owed;
  reg         flight_config;
  reg         flight_clear;
  wire        cfg_ack_sync;

  wcd_sync u_cfg_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  // The load flop has a synchronous clear and no asynchronous reset, so a
  // presetn in mid-transfer never changes the held word while the core may
  // still be copying it. Nothing is sent while the core is seen in reset.
  always @(posedge pclk) begin
    cfg_load <= apb_rst_n & core_seen_rst_n & ~cfg_req & ~cfg_ack_sync & ~cfg_load & (config_owed | clear_owed);
  end

  always @(posedge pclk) begin
    if (cfg_load)
      cfg_held <= {clear_owed, config_alpha, config_level};
  end

  // A reset of either side leaves CONFIG to be sent again. A write during a
  // transfer goes with the next one.
  always @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_req <= 1'b0;
      config_owed <= 1'b1;
      clear_owed <= 1'b0;
      flight_config <= 1'b0;
      flight_clear <= 1'b0;
    end else begin
      if (cfg_load)
        cfg_req <= 1'b1;
      else if (cfg_ack_sync)
        cfg_req <= 1'b0;

      if (config_write | ~core_seen_rst_n)
        config_owed <= 1'b1;
      else if (cfg_load)
        config_owed <= 1'b0;

      if (clear_write)
        clear_owed <= 1'b1;
      else if (cfg_load)
        clear_owed <= 1'b0;

      if (cfg_load) begin
        flight_config <= config_owed;
        flight_clear <= clear_owed;
      end else if (cfg_req & cfg_ack_sync) begin
        flight_config <= 1'b0;
        flight_clear <= 1'b0;
      end
    end
  end

  assign config_pending = config_owed | flight_config;
  assign clear_pending = clear_owed | flight_clear;

  // Snapshot receiver
  reg          status_take;
  reg  [168:0] status_copy;
  wire         status_req_sync;

  wcd_sync u_status_req_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  always @(posedge pclk) begin
    status_take <= apb_rst_n & status_req_sync & ~status_ack & ~status_take;
  end

  always @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      status_ack <= 1'b0;
    else if (status_take)
      status_ack <= 1'b1;
    else if (!status_req_sync)
      status_ack <= 1'b0;
  end

  always @(posedge pclk) begin
    if (status_take)
      status_copy <= status_held;
  end

  // A snapshot is shown only once one has arrived since the core was last
  // seen in reset.
  always @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      status_valid <= 1'b0;
    else if (!core_seen_rst_n)
      status_valid <= 1'b0;
    else if (status_take)
      status_valid <= 1'b1;
  end

  // Snapshot layout, low to high: counters 0 to 7, sticky bits, close busy,
  // ping number, pings sent
  wire [168:0] status_shown = status_valid ? status_copy : 169'd0;

  assign status_counts = status_shown[127:0];
  assign status_sticky = status_shown[135:128];
  assign status_close_busy = status_shown[136];
  assign status_ping_number = status_shown[152:137];
  assign status_pings_sent = status_shown[168:153];

  // Core side, on clk

  // Settings receiver
  reg        cfg_take;
  reg  [7:0] level_copy;
  reg  [7:0] alpha_copy;
  reg        clear_copy;
  reg        copy_valid;
  reg        cfg_taken;
  wire       cfg_req_sync;

  wcd_sync u_cfg_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  // Same rule as the load flop: a reset that falls just before the copy
  // loads cannot cut its enable in mid-load, so the copy gets the whole new
  // word or none of it.
  always @(posedge clk) begin
    cfg_take <= rst_n & cfg_req_sync & ~cfg_ack & ~cfg_take;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else if (cfg_take)
      cfg_ack <= 1'b1;
    else if (!cfg_req_sync)
      cfg_ack <= 1'b0;
  end

  always @(posedge clk) begin
    if (cfg_take) begin
      level_copy <= cfg_held[7:0];
      alpha_copy <= cfg_held[15:8];
      clear_copy <= cfg_held[16];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      cfg_taken <= 1'b0;
    end else begin
      if (cfg_take)
        copy_valid <= 1'b1;
      cfg_taken <= cfg_take;
    end
  end

  assign cfg_level = copy_valid ? level_copy : DEFAULT_LEVEL;
  assign cfg_alpha = copy_valid ? alpha_copy : DEFAULT_ALPHA;

  wire clear = cfg_taken & clear_copy;

  // Sticky bits and counters
  wire [7:0] error_event;

  assign error_event[0] = err_short_line;
  assign error_event[1] = err_stray_beat;
  assign error_event[2] = err_line_rate;
  assign error_event[3] = err_no_header;
  assign error_event[4] = err_run_drop;
  assign error_event[5] = err_label_full;
  assign error_event[6] = err_overrun;
  assign error_event[7] = err_region_stall;

  reg  [7:0]   error_sticky;
  wire [127:0] error_counts;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error_sticky <= 8'd0;
    else if (clear)
      error_sticky <= 8'd0;
    else
      error_sticky <= error_sticky | error_event;
  end

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_error
      wire [2:0]  step;
      wire [16:0] sum;
      reg  [15:0] count;

      // A run drop reports how many runs went in its cycle
      if (k == 4) begin : g_multi
        assign step = error_event[k] ? err_run_drop_count : 3'd0;
      end else begin : g_single
        assign step = {2'b00, error_event[k]};
      end

      assign sum = {1'b0, count} + {14'd0, step};

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          count <= 16'd0;
        else if (clear)
          count <= 16'd0;
        else if (sum[16])
          count <= 16'hffff;
        else
          count <= sum[15:0];
      end

      assign error_counts[16*k+15:16*k] = count;
    end
  endgenerate

  // Pings sent
  reg [15:0] pings_sent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pings_sent <= 16'd0;
    else if (ping_sent)
      pings_sent <= pings_sent + 16'd1;
  end

  // Snapshot sender
  reg          status_load;
  wire         status_ack_sync;

  wcd_sync u_status_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // The held word moves only from a flop that changes at clock edges, so it
  // stays put while the register file may still be copying it after a core
  // reset.
  always @(posedge clk) begin
    status_load <= rst_n & ~status_req & ~status_ack_sync & ~status_load;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status_req <= 1'b0;
    else if (status_load)
      status_req <= 1'b1;
    else if (status_ack_sync)
      status_req <= 1'b0;
  end

  always @(posedge clk) begin
    if (status_load)
      status_held <= {pings_sent, ping_number, close_busy, error_sticky, error_counts};
  end

endmodule
