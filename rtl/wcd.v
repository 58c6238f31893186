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

  // Resets
  // The core reset is also brought to pclk by a chain of its own, so the
  // register file sees the core in reset as soon as rst_n falls and until
  // after the core itself is out of reset.
  wire core_rst_n;
  wire apb_rst_n;
  wire core_seen_rst_n;

  wcd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  wcd_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  wcd_reset_sync u_core_seen_reset (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_seen_rst_n)
  );

  // Registers and crossings
  wire [7:0]   cfg_level;
  wire [7:0]   cfg_alpha;
  wire [7:0]   config_level;
  wire [7:0]   config_alpha;
  wire         config_write;
  wire         clear_write;
  wire         config_pending;
  wire         clear_pending;
  wire         status_valid;
  wire [7:0]   status_sticky;
  wire         status_close_busy;
  wire [15:0]  status_ping_number;
  wire [15:0]  status_pings_sent;
  wire [127:0] status_counts;

  wire [15:0]  ping_number;
  wire         err_short_line;
  wire         err_stray_beat;
  wire         err_line_rate;
  wire         err_no_header;
  wire         err_run_drop;
  wire [2:0]   err_run_drop_count;
  wire         err_label_full;
  wire         err_overrun;
  wire         err_region_stall;
  wire         close_busy;
  wire         ping_sent;

  wcd_apb_regs u_apb_regs (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .config_level       (config_level),
    .config_alpha       (config_alpha),
    .config_write       (config_write),
    .clear_write        (clear_write),
    .config_pending     (config_pending),
    .clear_pending      (clear_pending),
    .core_seen_rst_n    (core_seen_rst_n),
    .status_valid       (status_valid),
    .status_sticky      (status_sticky),
    .status_close_busy  (status_close_busy),
    .status_ping_number (status_ping_number),
    .status_pings_sent  (status_pings_sent),
    .status_counts      (status_counts)
  );

  wcd_cdc u_cdc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cfg_level          (cfg_level),
    .cfg_alpha          (cfg_alpha),
    .err_short_line     (err_short_line),
    .err_stray_beat     (err_stray_beat),
    .err_line_rate      (err_line_rate),
    .err_no_header      (err_no_header),
    .err_run_drop       (err_run_drop),
    .err_run_drop_count (err_run_drop_count),
    .err_label_full     (err_label_full),
    .err_overrun        (err_overrun),
    .err_region_stall   (err_region_stall),
    .close_busy         (close_busy),
    .ping_number        (ping_number),
    .ping_sent          (ping_sent),
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .core_seen_rst_n    (core_seen_rst_n),
    .config_level       (config_level),
    .config_alpha       (config_alpha),
    .config_write       (config_write),
    .clear_write        (clear_write),
    .config_pending     (config_pending),
    .clear_pending      (clear_pending),
    .status_valid       (status_valid),
    .status_sticky      (status_sticky),
    .status_close_busy  (status_close_busy),
    .status_ping_number (status_ping_number),
    .status_pings_sent  (status_pings_sent),
    .status_counts      (status_counts)
  );

  // Range gate
  wire        gate_valid;
  wire        gate_first;
  wire        gate_token;
  wire        gate_half;
  wire [4:0]  gate_beat;
  wire [63:0] gate_data;

  wcd_range_gate u_range_gate (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .beam_valid     (beam_valid),
    .beam_first     (beam_first),
    .beam_header    (beam_header),
    .beam_data      (beam_data),
    .cfg_level      (cfg_level),
    .cfg_alpha      (cfg_alpha),
    .ping_number    (ping_number),
    .err_short_line (err_short_line),
    .err_stray_beat (err_stray_beat),
    .err_line_rate  (err_line_rate),
    .err_no_header  (err_no_header),
    .gate_valid     (gate_valid),
    .gate_first     (gate_first),
    .gate_token     (gate_token),
    .gate_half      (gate_half),
    .gate_beat      (gate_beat),
    .gate_data      (gate_data)
  );

  // Sidelobe mask and its line buffer
  wire        sl0_p0_en;
  wire        sl0_p0_we;
  wire [7:0]  sl0_p0_addr;
  wire [3:0]  sl0_p0_wmask;
  wire [31:0] sl0_p0_wdata;
  wire [31:0] sl0_p0_rdata;
  wire        sl0_p1_en;
  wire [7:0]  sl0_p1_addr;
  wire [31:0] sl0_p1_rdata;

  wire        sl1_p0_en;
  wire        sl1_p0_we;
  wire [7:0]  sl1_p0_addr;
  wire [3:0]  sl1_p0_wmask;
  wire [31:0] sl1_p0_wdata;
  wire [31:0] sl1_p0_rdata;
  wire        sl1_p1_en;
  wire [7:0]  sl1_p1_addr;
  wire [31:0] sl1_p1_rdata;

  wire        side_valid;
  wire        side_first;
  wire        side_token;
  wire [63:0] side_data;

  wcd_sidelobe u_sidelobe (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .gate_valid   (gate_valid),
    .gate_first   (gate_first),
    .gate_token   (gate_token),
    .gate_half    (gate_half),
    .gate_beat    (gate_beat),
    .gate_data    (gate_data),
    .sl0_p0_en    (sl0_p0_en),
    .sl0_p0_we    (sl0_p0_we),
    .sl0_p0_addr  (sl0_p0_addr),
    .sl0_p0_wmask (sl0_p0_wmask),
    .sl0_p0_wdata (sl0_p0_wdata),
    .sl0_p0_rdata (sl0_p0_rdata),
    .sl0_p1_en    (sl0_p1_en),
    .sl0_p1_addr  (sl0_p1_addr),
    .sl0_p1_rdata (sl0_p1_rdata),
    .sl1_p0_en    (sl1_p0_en),
    .sl1_p0_we    (sl1_p0_we),
    .sl1_p0_addr  (sl1_p0_addr),
    .sl1_p0_wmask (sl1_p0_wmask),
    .sl1_p0_wdata (sl1_p0_wdata),
    .sl1_p0_rdata (sl1_p0_rdata),
    .sl1_p1_en    (sl1_p1_en),
    .sl1_p1_addr  (sl1_p1_addr),
    .sl1_p1_rdata (sl1_p1_rdata),
    .side_valid   (side_valid),
    .side_first   (side_first),
    .side_token   (side_token),
    .side_data    (side_data)
  );

  wcd_sram_256x32 u_sl0 (
    .clk      (clk),
    .p0_en    (sl0_p0_en),
    .p0_we    (sl0_p0_we),
    .p0_addr  (sl0_p0_addr),
    .p0_wmask (sl0_p0_wmask),
    .p0_wdata (sl0_p0_wdata),
    .p0_rdata (sl0_p0_rdata),
    .p1_en    (sl0_p1_en),
    .p1_addr  (sl0_p1_addr),
    .p1_rdata (sl0_p1_rdata)
  );

  wcd_sram_256x32 u_sl1 (
    .clk      (clk),
    .p0_en    (sl1_p0_en),
    .p0_we    (sl1_p0_we),
    .p0_addr  (sl1_p0_addr),
    .p0_wmask (sl1_p0_wmask),
    .p0_wdata (sl1_p0_wdata),
    .p0_rdata (sl1_p0_rdata),
    .p1_en    (sl1_p1_en),
    .p1_addr  (sl1_p1_addr),
    .p1_rdata (sl1_p1_rdata)
  );

  // CFAR
  wire        cfar_valid;
  wire        cfar_first;
  wire        cfar_last;
  wire        cfar_token;
  wire [63:0] cfar_data;
  wire [7:0]  cfar_detect;

  wcd_cfar #(
    .LANES (LANES)
  ) u_cfar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .side_valid  (side_valid),
    .side_first  (side_first),
    .side_token  (side_token),
    .side_data   (side_data),
    .mask_valid  (mask_valid),
    .mask_first  (mask_first),
    .mask_data   (mask_data),
    .mask_detect (mask_detect),
    .cfar_valid  (cfar_valid),
    .cfar_first  (cfar_first),
    .cfar_last   (cfar_last),
    .cfar_token  (cfar_token),
    .cfar_data   (cfar_data),
    .cfar_detect (cfar_detect)
  );

  // Runs
  wire [3:0]  run_valid;
  wire [41:0] run_entry0;
  wire [41:0] run_entry1;
  wire [41:0] run_entry2;
  wire [41:0] run_entry3;

  wcd_run_builder u_run_builder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfar_valid  (cfar_valid),
    .cfar_first  (cfar_first),
    .cfar_last   (cfar_last),
    .cfar_token  (cfar_token),
    .cfar_data   (cfar_data),
    .cfar_detect (cfar_detect),
    .run_valid   (run_valid),
    .run_entry0  (run_entry0),
    .run_entry1  (run_entry1),
    .run_entry2  (run_entry2),
    .run_entry3  (run_entry3)
  );

  wire        queue_valid;
  wire [40:0] queue_entry;
  wire        queue_pop;
  wire        token_due;
  wire        token_one;
  wire        token_two;
  wire        token_odd;
  wire        token_pop;
  wire [1:0]  token_lost;
  wire [41:0] token_counts;
  wire        leave_waiting;
  wire        leave_several;
  wire        leave_lost;
  wire        leave_follows;
  wire        leave_first;
  wire [15:0] leave_ping;
  wire [14:0] leave_drops;
  wire [41:0] leave_counts;
  wire        leave_pop;

  wcd_run_queue u_run_queue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .run_valid          (run_valid),
    .run_entry0         (run_entry0),
    .run_entry1         (run_entry1),
    .run_entry2         (run_entry2),
    .run_entry3         (run_entry3),
    .queue_valid        (queue_valid),
    .queue_entry        (queue_entry),
    .queue_pop          (queue_pop),
    .token_due          (token_due),
    .token_one          (token_one),
    .token_two          (token_two),
    .token_odd          (token_odd),
    .token_pop          (token_pop),
    .token_lost         (token_lost),
    .token_counts       (token_counts),
    .leave_waiting      (leave_waiting),
    .leave_several      (leave_several),
    .leave_lost         (leave_lost),
    .leave_follows      (leave_follows),
    .leave_first        (leave_first),
    .leave_ping         (leave_ping),
    .leave_drops        (leave_drops),
    .leave_counts       (leave_counts),
    .leave_pop          (leave_pop),
    .err_run_drop       (err_run_drop),
    .err_run_drop_count (err_run_drop_count)
  );

  // Labeler
  wire        run_p0_en;
  wire        run_p0_we;
  wire [7:0]  run_p0_addr;
  wire [3:0]  run_p0_wmask;
  wire [31:0] run_p0_wdata;
  wire [31:0] run_p0_rdata;
  wire        run_p1_en;
  wire [7:0]  run_p1_addr;
  wire [31:0] run_p1_rdata;

  wire        eq_wr_en;
  wire [8:0]  eq_wr_addr;
  wire [8:0]  eq_wr_data;
  wire [1:0]  half_busy;

  wire        label_valid;
  wire        label_new;
  wire [8:0]  label_id;
  wire [8:0]  label_line;
  wire [7:0]  label_start;
  wire [7:0]  label_end;
  wire [15:0] label_intensity;
  wire [14:0] label_beam_sum;

  wire        token_valid;
  wire        token_end_active;
  wire [15:0] token_end_ping;
  wire        token_end_half;
  wire        token_end_lost;
  wire [8:0]  token_end_labels;
  wire [15:0] token_end_runs;
  wire [15:0] token_end_drops;
  wire        token_end_label_full;
  wire        token_end_queue_drop;

  wcd_labeler u_labeler (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .queue_valid          (queue_valid),
    .queue_entry          (queue_entry),
    .queue_pop            (queue_pop),
    .token_due            (token_due),
    .token_one            (token_one),
    .token_two            (token_two),
    .token_odd            (token_odd),
    .token_pop            (token_pop),
    .token_lost           (token_lost),
    .token_counts         (token_counts),
    .leave_waiting        (leave_waiting),
    .leave_several        (leave_several),
    .leave_lost           (leave_lost),
    .leave_follows        (leave_follows),
    .leave_first          (leave_first),
    .leave_ping           (leave_ping),
    .leave_drops          (leave_drops),
    .leave_counts         (leave_counts),
    .leave_pop            (leave_pop),
    .run_p0_en    (run_p0_en),
    .run_p0_we    (run_p0_we),
    .run_p0_addr  (run_p0_addr),
    .run_p0_wmask (run_p0_wmask),
    .run_p0_wdata (run_p0_wdata),
    .run_p0_rdata (run_p0_rdata),
    .run_p1_en    (run_p1_en),
    .run_p1_addr  (run_p1_addr),
    .run_p1_rdata (run_p1_rdata),
    .eq_wr_en             (eq_wr_en),
    .eq_wr_addr           (eq_wr_addr),
    .eq_wr_data           (eq_wr_data),
    .half_busy            (half_busy),
    .label_valid          (label_valid),
    .label_new            (label_new),
    .label_id             (label_id),
    .label_line           (label_line),
    .label_start          (label_start),
    .label_end            (label_end),
    .label_intensity      (label_intensity),
    .label_beam_sum       (label_beam_sum),
    .token_valid          (token_valid),
    .token_end_active     (token_end_active),
    .token_end_ping       (token_end_ping),
    .token_end_half       (token_end_half),
    .token_end_lost       (token_end_lost),
    .token_end_labels     (token_end_labels),
    .token_end_runs       (token_end_runs),
    .token_end_drops      (token_end_drops),
    .token_end_label_full (token_end_label_full),
    .token_end_queue_drop (token_end_queue_drop),
    .err_label_full       (err_label_full),
    .err_overrun          (err_overrun)
  );

  wcd_sram_256x32 u_lbl_run (
    .clk      (clk),
    .p0_en    (run_p0_en),
    .p0_we    (run_p0_we),
    .p0_addr  (run_p0_addr),
    .p0_wmask (run_p0_wmask),
    .p0_wdata (run_p0_wdata),
    .p0_rdata (run_p0_rdata),
    .p1_en    (run_p1_en),
    .p1_addr  (run_p1_addr),
    .p1_rdata (run_p1_rdata)
  );

  // Record slices
  wire        rgn0_p0_en;
  wire        rgn0_p0_we;
  wire [8:0]  rgn0_p0_addr;
  wire [3:0]  rgn0_p0_wmask;
  wire [31:0] rgn0_p0_wdata;
  wire [31:0] rgn0_p0_rdata;
  wire        rgn0_p1_en;
  wire [8:0]  rgn0_p1_addr;
  wire [31:0] rgn0_p1_rdata;

  wire        rgn1_p0_en;
  wire        rgn1_p0_we;
  wire [8:0]  rgn1_p0_addr;
  wire [3:0]  rgn1_p0_wmask;
  wire [31:0] rgn1_p0_wdata;
  wire [31:0] rgn1_p0_rdata;
  wire        rgn1_p1_en;
  wire [8:0]  rgn1_p1_addr;
  wire [31:0] rgn1_p1_rdata;

  wire        rgn2_p0_en;
  wire        rgn2_p0_we;
  wire [8:0]  rgn2_p0_addr;
  wire [3:0]  rgn2_p0_wmask;
  wire [31:0] rgn2_p0_wdata;
  wire [31:0] rgn2_p0_rdata;
  wire        rgn2_p1_en;
  wire [8:0]  rgn2_p1_addr;
  wire [31:0] rgn2_p1_rdata;

  wire        rgn3_p0_en;
  wire        rgn3_p0_we;
  wire [8:0]  rgn3_p0_addr;
  wire [3:0]  rgn3_p0_wmask;
  wire [31:0] rgn3_p0_wdata;
  wire [31:0] rgn3_p0_rdata;
  wire        rgn3_p1_en;
  wire [8:0]  rgn3_p1_addr;
  wire [31:0] rgn3_p1_rdata;

  wire         close_token_valid;
  wire         close_token_active;
  wire [15:0]  close_token_ping;
  wire         close_token_half;
  wire         close_token_lost;
  wire [8:0]   close_token_labels;
  wire [15:0]  close_token_runs;
  wire [15:0]  close_token_drops;
  wire         close_token_label_full;
  wire         close_token_queue_drop;
  wire [1:0]   close_token_busy;
  wire [2:0]   close_rgn_busy;
  wire         close_rgn_en;
  wire         close_rgn_we;
  wire [8:0]   close_rgn_addr;
  wire [127:0] close_rgn_wdata;
  wire [127:0] close_rgn_rdata;

  wcd_region u_region (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .label_valid            (label_valid),
    .label_new              (label_new),
    .label_id               (label_id),
    .label_line             (label_line),
    .label_start            (label_start),
    .label_end              (label_end),
    .label_intensity        (label_intensity),
    .label_beam_sum         (label_beam_sum),
    .token_valid            (token_valid),
    .token_end_active       (token_end_active),
    .token_end_ping         (token_end_ping),
    .token_end_half         (token_end_half),
    .token_end_lost         (token_end_lost),
    .token_end_labels       (token_end_labels),
    .token_end_runs         (token_end_runs),
    .token_end_drops        (token_end_drops),
    .token_end_label_full   (token_end_label_full),
    .token_end_queue_drop   (token_end_queue_drop),
    .rgn0_p0_en    (rgn0_p0_en),
    .rgn0_p0_we    (rgn0_p0_we),
    .rgn0_p0_addr  (rgn0_p0_addr),
    .rgn0_p0_wmask (rgn0_p0_wmask),
    .rgn0_p0_wdata (rgn0_p0_wdata),
    .rgn0_p0_rdata (rgn0_p0_rdata),
    .rgn0_p1_en    (rgn0_p1_en),
    .rgn0_p1_addr  (rgn0_p1_addr),
    .rgn0_p1_rdata (rgn0_p1_rdata),
    .rgn1_p0_en    (rgn1_p0_en),
    .rgn1_p0_we    (rgn1_p0_we),
    .rgn1_p0_addr  (rgn1_p0_addr),
    .rgn1_p0_wmask (rgn1_p0_wmask),
    .rgn1_p0_wdata (rgn1_p0_wdata),
    .rgn1_p0_rdata (rgn1_p0_rdata),
    .rgn1_p1_en    (rgn1_p1_en),
    .rgn1_p1_addr  (rgn1_p1_addr),
    .rgn1_p1_rdata (rgn1_p1_rdata),
    .rgn2_p0_en    (rgn2_p0_en),
    .rgn2_p0_we    (rgn2_p0_we),
    .rgn2_p0_addr  (rgn2_p0_addr),
    .rgn2_p0_wmask (rgn2_p0_wmask),
    .rgn2_p0_wdata (rgn2_p0_wdata),
    .rgn2_p0_rdata (rgn2_p0_rdata),
    .rgn2_p1_en    (rgn2_p1_en),
    .rgn2_p1_addr  (rgn2_p1_addr),
    .rgn2_p1_rdata (rgn2_p1_rdata),
    .rgn3_p0_en    (rgn3_p0_en),
    .rgn3_p0_we    (rgn3_p0_we),
    .rgn3_p0_addr  (rgn3_p0_addr),
    .rgn3_p0_wmask (rgn3_p0_wmask),
    .rgn3_p0_wdata (rgn3_p0_wdata),
    .rgn3_p0_rdata (rgn3_p0_rdata),
    .rgn3_p1_en    (rgn3_p1_en),
    .rgn3_p1_addr  (rgn3_p1_addr),
    .rgn3_p1_rdata (rgn3_p1_rdata),
    .close_token_valid      (close_token_valid),
    .close_token_active     (close_token_active),
    .close_token_ping       (close_token_ping),
    .close_token_half       (close_token_half),
    .close_token_lost       (close_token_lost),
    .close_token_labels     (close_token_labels),
    .close_token_runs       (close_token_runs),
    .close_token_drops      (close_token_drops),
    .close_token_label_full (close_token_label_full),
    .close_token_queue_drop (close_token_queue_drop),
    .close_token_busy       (close_token_busy),
    .close_rgn_busy         (close_rgn_busy),
    .close_rgn_en           (close_rgn_en),
    .close_rgn_we           (close_rgn_we),
    .close_rgn_addr         (close_rgn_addr),
    .close_rgn_wdata        (close_rgn_wdata),
    .close_rgn_rdata        (close_rgn_rdata)
  );

  wcd_sram_512x32 u_rgn0 (
    .clk      (clk),
    .p0_en    (rgn0_p0_en),
    .p0_we    (rgn0_p0_we),
    .p0_addr  (rgn0_p0_addr),
    .p0_wmask (rgn0_p0_wmask),
    .p0_wdata (rgn0_p0_wdata),
    .p0_rdata (rgn0_p0_rdata),
    .p1_en    (rgn0_p1_en),
    .p1_addr  (rgn0_p1_addr),
    .p1_rdata (rgn0_p1_rdata)
  );

  wcd_sram_512x32 u_rgn1 (
    .clk      (clk),
    .p0_en    (rgn1_p0_en),
    .p0_we    (rgn1_p0_we),
    .p0_addr  (rgn1_p0_addr),
    .p0_wmask (rgn1_p0_wmask),
    .p0_wdata (rgn1_p0_wdata),
    .p0_rdata (rgn1_p0_rdata),
    .p1_en    (rgn1_p1_en),
    .p1_addr  (rgn1_p1_addr),
    .p1_rdata (rgn1_p1_rdata)
  );

  wcd_sram_512x32 u_rgn2 (
    .clk      (clk),
    .p0_en    (rgn2_p0_en),
    .p0_we    (rgn2_p0_we),
    .p0_addr  (rgn2_p0_addr),
    .p0_wmask (rgn2_p0_wmask),
    .p0_wdata (rgn2_p0_wdata),
    .p0_rdata (rgn2_p0_rdata),
    .p1_en    (rgn2_p1_en),
    .p1_addr  (rgn2_p1_addr),
    .p1_rdata (rgn2_p1_rdata)
  );

  wcd_sram_512x32 u_rgn3 (
    .clk      (clk),
    .p0_en    (rgn3_p0_en),
    .p0_we    (rgn3_p0_we),
    .p0_addr  (rgn3_p0_addr),
    .p0_wmask (rgn3_p0_wmask),
    .p0_wdata (rgn3_p0_wdata),
    .p0_rdata (rgn3_p0_rdata),
    .p1_en    (rgn3_p1_en),
    .p1_addr  (rgn3_p1_addr),
    .p1_rdata (rgn3_p1_rdata)
  );

  // End of ping
  wire        eq_p0_en;
  wire        eq_p0_we;
  wire [8:0]  eq_p0_addr;
  wire [3:0]  eq_p0_wmask;
  wire [31:0] eq_p0_wdata;
  wire [31:0] eq_p0_rdata;
  wire        eq_p1_en;
  wire [8:0]  eq_p1_addr;
  wire [31:0] eq_p1_rdata;

  wire        assoc_p0_en;
  wire        assoc_p0_we;
  wire [8:0]  assoc_p0_addr;
  wire [3:0]  assoc_p0_wmask;
  wire [31:0] assoc_p0_wdata;
  wire [31:0] assoc_p0_rdata;
  wire        assoc_p1_en;
  wire [8:0]  assoc_p1_addr;
  wire [31:0] assoc_p1_rdata;

  wcd_ping_close u_ping_close (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .close_token_valid      (close_token_valid),
    .close_token_active     (close_token_active),
    .close_token_ping       (close_token_ping),
    .close_token_half       (close_token_half),
    .close_token_lost       (close_token_lost),
    .close_token_labels     (close_token_labels),
    .close_token_runs       (close_token_runs),
    .close_token_drops      (close_token_drops),
    .close_token_label_full (close_token_label_full),
    .close_token_queue_drop (close_token_queue_drop),
    .close_token_busy       (close_token_busy),
    .close_rgn_busy         (close_rgn_busy),
    .close_rgn_en           (close_rgn_en),
    .close_rgn_we           (close_rgn_we),
    .close_rgn_addr         (close_rgn_addr),
    .close_rgn_wdata        (close_rgn_wdata),
    .close_rgn_rdata        (close_rgn_rdata),
    .eq_wr_en               (eq_wr_en),
    .eq_wr_addr             (eq_wr_addr),
    .eq_wr_data             (eq_wr_data),
    .half_busy              (half_busy),
    .eq_p0_en    (eq_p0_en),
    .eq_p0_we    (eq_p0_we),
    .eq_p0_addr  (eq_p0_addr),
    .eq_p0_wmask (eq_p0_wmask),
    .eq_p0_wdata (eq_p0_wdata),
    .eq_p0_rdata (eq_p0_rdata),
    .eq_p1_en    (eq_p1_en),
    .eq_p1_addr  (eq_p1_addr),
    .eq_p1_rdata (eq_p1_rdata),
    .assoc_p0_en    (assoc_p0_en),
    .assoc_p0_we    (assoc_p0_we),
    .assoc_p0_addr  (assoc_p0_addr),
    .assoc_p0_wmask (assoc_p0_wmask),
    .assoc_p0_wdata (assoc_p0_wdata),
    .assoc_p0_rdata (assoc_p0_rdata),
    .assoc_p1_en    (assoc_p1_en),
    .assoc_p1_addr  (assoc_p1_addr),
    .assoc_p1_rdata (assoc_p1_rdata),
    .region_valid           (region_valid),
    .region_ready           (region_ready),
    .region_data            (region_data),
    .region_last            (region_last),
    .close_busy             (close_busy),
    .ping_sent              (ping_sent),
    .err_region_stall       (err_region_stall)
  );

  wcd_sram_512x32 u_lbl_eq (
    .clk      (clk),
    .p0_en    (eq_p0_en),
    .p0_we    (eq_p0_we),
    .p0_addr  (eq_p0_addr),
    .p0_wmask (eq_p0_wmask),
    .p0_wdata (eq_p0_wdata),
    .p0_rdata (eq_p0_rdata),
    .p1_en    (eq_p1_en),
    .p1_addr  (eq_p1_addr),
    .p1_rdata (eq_p1_rdata)
  );

  wcd_sram_512x32 u_assoc (
    .clk      (clk),
    .p0_en    (assoc_p0_en),
    .p0_we    (assoc_p0_we),
    .p0_addr  (assoc_p0_addr),
    .p0_wmask (assoc_p0_wmask),
    .p0_wdata (assoc_p0_wdata),
    .p0_rdata (assoc_p0_rdata),
    .p1_en    (assoc_p1_en),
    .p1_addr  (assoc_p1_addr),
    .p1_rdata (assoc_p1_rdata)
  );

  // Scan chains are stitched by the layout flow
  assign scan_out = 8'd0;

endmodule
