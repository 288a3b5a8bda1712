// Totana-PSX port engine top level
module totana_psx #(
  parameter int DESKEW_DEPTH = 25
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [31:0]  tx_lane0_data,
  output logic [31:0]  tx_lane1_data,
  output logic [31:0]  tx_lane2_data,
  output logic [31:0]  tx_lane3_data,

  input  logic [31:0]  rx_lane0_data,
  input  logic [31:0]  rx_lane1_data,
  input  logic [31:0]  rx_lane2_data,
  input  logic [31:0]  rx_lane3_data,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  logic core_rst;
  logic core_rst_port;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst),
    .rst_port (core_rst_port),
    .rst_hold ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The transmit reset pin seen on the core clock, which resets the transmit FIFO's write side
  // together with its read side
  logic tx_seen_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_tx_pin_reset (
    .clk      (core_clk),
    .rst_n_in (tx_rst_n),
    .rst      (tx_seen_rst),
    .rst_port (),
    .rst_hold ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Configuration
  logic         cfg_train_mode;
  logic [5:0]   cfg_idle_level;
  logic [7:0]   cfg_train_base;
  logic [7:0]   cfg_train_len_m1;
  logic [15:0]  cfg_fb_timeout;
  logic [3:0]   cfg_max_timeouts;
  logic [7:0]   cfg_eq_init;
  logic [7:0]   cfg_eq_max;
  logic         train_start;
  logic         train_stop;
  logic [3:0]   tx_cfg_lane_en;
  logic         tx_cfg_toggle;
  logic         tx_cfg_echo;
  logic [7:0]   tx_underflow_gray;

  // Template rings
  logic         exp_body_req;
  logic [8:0]   exp_body_addr;
  logic         exp_desc_req;
  logic [6:0]   exp_desc_addr;
  logic [7:0]   desc_tail;
  logic [7:0]   desc_head;
  logic [9:0]   body_free;
  logic         exp_busy;

  // Memory ports
  logic [1:0]   body_req;
  logic [1:0]   body_we;
  logic [7:0]   body_addr0;
  logic [7:0]   body_addr1;
  logic [127:0] body_wdata0;
  logic [127:0] body_wdata1;
  logic [127:0] body_rdata0;
  logic [127:0] body_rdata1;
  logic         desc_req;
  logic         desc_we;
  logic [6:0]   desc_addr;
  logic [127:0] desc_wdata;
  logic [127:0] desc_rdata;
  logic         pat_req;
  logic         pat_we;
  logic [7:0]   pat_addr;
  logic [127:0] pat_wdata;
  logic [127:0] pat_rdata;
  logic         trn_pat_req;
  logic [7:0]   trn_pat_addr;

  // Transmit beats
  logic         pkt_valid;
  logic         pkt_ready;
  logic [127:0] pkt_data;
  logic         pkt_marker;
  logic         pkt_last;
  logic         trn_valid;
  logic         trn_ready;
  logic [127:0] trn_data;
  logic         trn_marker;
  logic         trn_last;
  logic         dist_drained;
  logic         tx_packet_done;

  // Transmit FIFO
  logic         txf_we;
  logic [5:0]   txf_waddr;
  logic [127:0] txf_wdata;
  logic         txf_re;
  logic [5:0]   txf_raddr;
  logic [127:0] txf_rdata;
  logic [6:0]   txf_wr_gray;
  logic [1:0]   txf_wr_phase;
  logic [6:0]   txf_rd_gray;
  logic [1:0]   txf_rd_phase;
  logic         txf_running;

  // Return lanes
  logic [3:0]   lane_valid;
  logic [31:0]  lane_data [4];
  logic [3:0]   lane_ready;
  logic [3:0]   lane_down;
  logic [3:0]   lane_overflow;
  logic [31:0]  rx_pin_data [4];
  logic [3:0]   rx_pin_clk;
  logic [3:0]   rx_pin_rst_n;

  // Feedback and records
  logic         fb_valid;
  logic [127:0] fb_words;
  logic         rx_rec_valid;
  logic [63:0]  rx_rec_data;
  logic         rx_good;
  logic         rx_bad;
  logic         lane_event;
  logic [3:0]   lane_event_mask;
  logic         trn_rec_valid;
  logic [63:0]  trn_rec_data;
  logic [2:0]   train_state;
  logic [3:0]   train_timeouts;
  logic [15:0]  train_fb_count;
  logic [31:0]  eq_state;
  logic         ack_credit;
  logic         ack_reserve;
  logic         host_rec_valid;
  logic [63:0]  host_rec_data;
  logic [15:0]  dropped_total;

  ingress #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_ingress (
    .clk              (core_clk),
    .rst              (core_rst),
    .rst_port         (core_rst_port),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .body_req         (body_req),
    .body_we          (body_we),
    .body_addr0       (body_addr0),
    .body_addr1       (body_addr1),
    .body_wdata0      (body_wdata0),
    .body_wdata1      (body_wdata1),
    .exp_body_req     (exp_body_req),
    .exp_body_addr    (exp_body_addr),
    .body_free        (body_free),
    .desc_req         (desc_req),
    .desc_we          (desc_we),
    .desc_addr        (desc_addr),
    .desc_wdata       (desc_wdata),
    .exp_desc_req     (exp_desc_req),
    .exp_desc_addr    (exp_desc_addr),
    .desc_tail        (desc_tail),
    .desc_head        (desc_head),
    .exp_busy         (exp_busy),
    .pat_req          (pat_req),
    .pat_we           (pat_we),
    .pat_addr         (pat_addr),
    .pat_wdata        (pat_wdata),
    .trn_pat_req      (trn_pat_req),
    .trn_pat_addr     (trn_pat_addr),
    .dist_drained     (dist_drained),
    .tx_packet_done   (tx_packet_done),
    .cfg_train_mode   (cfg_train_mode),
    .cfg_idle_level   (cfg_idle_level),
    .cfg_train_base   (cfg_train_base),
    .cfg_train_len_m1 (cfg_train_len_m1),
    .cfg_fb_timeout   (cfg_fb_timeout),
    .cfg_max_timeouts (cfg_max_timeouts),
    .cfg_eq_init      (cfg_eq_init),
    .cfg_eq_max       (cfg_eq_max),
    .train_start      (train_start),
    .train_stop       (train_stop),
    .train_state      (train_state),
    .train_timeouts   (train_timeouts),
    .train_fb_count   (train_fb_count),
    .eq_state         (eq_state),
    .tx_cfg_lane_en   (tx_cfg_lane_en),
    .tx_cfg_toggle    (tx_cfg_toggle),
    .tx_cfg_echo      (tx_cfg_echo),
    .tx_underflow_gray(tx_underflow_gray),
    .txf_running      (txf_running),
    .rx_good          (rx_good),
    .rx_bad           (rx_bad),
    .lane_event       (lane_event),
    .lane_event_mask  (lane_event_mask),
    .dropped_total    (dropped_total),
    .ack_credit       (ack_credit),
    .ack_reserve      (ack_reserve),
    .host_rec_valid   (host_rec_valid),
    .host_rec_data    (host_rec_data)
  );

  desc_mem u_desc_mem (
    .clk         (core_clk),
    .test_enable (scan_en),
    .req         (desc_req),
    .we          (desc_we),
    .addr        (desc_addr),
    .wdata       (desc_wdata),
    .rdata       (desc_rdata)
  );

  body_mem u_body_mem (
    .clk         (core_clk),
    .test_enable (scan_en),
    .req         (body_req),
    .we          (body_we),
    .addr0       (body_addr0),
    .addr1       (body_addr1),
    .wdata0      (body_wdata0),
    .wdata1      (body_wdata1),
    .rdata0      (body_rdata0),
    .rdata1      (body_rdata1)
  );

  pattern_mem u_pattern_mem (
    .clk         (core_clk),
    .test_enable (scan_en),
    .req         (pat_req),
    .we          (pat_we),
    .addr        (pat_addr),
    .wdata       (pat_wdata),
    .rdata       (pat_rdata)
  );

  expander u_expander (
    .clk           (core_clk),
    .rst           (core_rst),
    .cfg_train_mode(cfg_train_mode),
    .desc_tail     (desc_tail),
    .desc_head     (desc_head),
    .exp_desc_req  (exp_desc_req),
    .exp_desc_addr (exp_desc_addr),
    .desc_rdata    (desc_rdata),
    .exp_body_req  (exp_body_req),
    .exp_body_addr (exp_body_addr),
    .body_rdata0   (body_rdata0),
    .body_rdata1   (body_rdata1),
    .body_free     (body_free),
    .exp_busy      (exp_busy),
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .pkt_data      (pkt_data),
    .pkt_marker    (pkt_marker),
    .pkt_last      (pkt_last)
  );

  trainer u_trainer (
    .clk              (core_clk),
    .rst              (core_rst),
    .cfg_train_mode   (cfg_train_mode),
    .cfg_train_base   (cfg_train_base),
    .cfg_train_len_m1 (cfg_train_len_m1),
    .cfg_fb_timeout   (cfg_fb_timeout),
    .cfg_max_timeouts (cfg_max_timeouts),
    .cfg_eq_init      (cfg_eq_init),
    .cfg_eq_max       (cfg_eq_max),
    .train_start      (train_start),
    .train_stop       (train_stop),
    .train_state      (train_state),
    .train_timeouts   (train_timeouts),
    .train_fb_count   (train_fb_count),
    .eq_state         (eq_state),
    .trn_pat_req      (trn_pat_req),
    .trn_pat_addr     (trn_pat_addr),
    .pat_rdata        (pat_rdata),
    .fb_valid         (fb_valid),
    .fb_words         (fb_words),
    .trn_valid        (trn_valid),
    .trn_ready        (trn_ready),
    .trn_data         (trn_data),
    .trn_marker       (trn_marker),
    .trn_last         (trn_last),
    .trn_rec_valid    (trn_rec_valid),
    .trn_rec_data     (trn_rec_data)
  );

  distributor u_distributor (
    .clk            (core_clk),
    .rst            (core_rst),
    .txf_rst        (core_rst | tx_seen_rst),
    .cfg_train_mode (cfg_train_mode),
    .cfg_idle_level (cfg_idle_level),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_data       (pkt_data),
    .pkt_marker     (pkt_marker),
    .pkt_last       (pkt_last),
    .trn_valid      (trn_valid),
    .trn_ready      (trn_ready),
    .trn_data       (trn_data),
    .trn_marker     (trn_marker),
    .trn_last       (trn_last),
    .txf_we         (txf_we),
    .txf_waddr      (txf_waddr),
    .txf_wdata      (txf_wdata),
    .txf_wr_gray    (txf_wr_gray),
    .txf_wr_phase   (txf_wr_phase),
    .txf_rd_gray    (txf_rd_gray),
    .txf_rd_phase   (txf_rd_phase),
    .txf_running    (txf_running),
    .dist_drained   (dist_drained),
    .tx_packet_done (tx_packet_done)
  );

  tx_fifo_mem u_tx_fifo_mem (
    .test_enable (scan_en),
    .wclk        (core_clk),
    .we          (txf_we),
    .waddr       (txf_waddr),
    .wdata       (txf_wdata),
    .rclk        (tx_clk),
    .re          (txf_re),
    .raddr       (txf_raddr),
    .rdata       (txf_rdata)
  );

  tx_lane u_tx_lane (
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .core_rst_n        (core_rst_n),
    .txf_re            (txf_re),
    .txf_raddr         (txf_raddr),
    .txf_rdata         (txf_rdata),
    .txf_wr_gray       (txf_wr_gray),
    .txf_wr_phase      (txf_wr_phase),
    .txf_rd_gray       (txf_rd_gray),
    .txf_rd_phase      (txf_rd_phase),
    .cfg_lane_en       (tx_cfg_lane_en),
    .cfg_toggle        (tx_cfg_toggle),
    .cfg_echo          (tx_cfg_echo),
    .underflow_gray    (tx_underflow_gray),
    .lane0_word        (tx_lane0_data),
    .lane1_word        (tx_lane1_data),
    .lane2_word        (tx_lane2_data),
    .lane3_word        (tx_lane3_data)
  );

  // Return lanes
  assign rx_pin_data[0]  = rx_lane0_data;
  assign rx_pin_data[1]  = rx_lane1_data;
  assign rx_pin_data[2]  = rx_lane2_data;
  assign rx_pin_data[3]  = rx_lane3_data;
  assign rx_pin_clk      = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_pin_rst_n    = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};

  // Deskew lanes toward rx_check
  // rx_check holds five words of each lane, which covers the credit loop between them, so a lane
  // can send a word in every cycle.
  localparam int RX_QUEUE_DEPTH = 5;

  logic [3:0]       dsk_valid;
  logic [3:0][33:0] dsk_word;
  logic [3:0][5:0]  dsk_arrivals;
  logic [3:0]       dsk_credit;
  logic [3:0]       dsk_flush;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rx_lane u_rx_lane (
      .rx_clk        (rx_pin_clk[lane]),
      .rx_rst_n      (rx_pin_rst_n[lane]),
      .rx_data       (rx_pin_data[lane]),
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .core_rst      (core_rst),
      .rd_valid      (lane_valid[lane]),
      .rd_data       (lane_data[lane]),
      .rd_ready      (lane_ready[lane]),
      .lane_down     (lane_down[lane]),
      .lane_overflow (lane_overflow[lane])
    );

    deskew #(
      .LANE         (lane),
      .DESKEW_DEPTH (DESKEW_DEPTH),
      .CREDITS      (RX_QUEUE_DEPTH)
    ) u_deskew (
      .clk          (core_clk),
      .rst          (core_rst),
      .in_valid     (lane_valid[lane]),
      .in_data      (lane_data[lane]),
      .in_ready     (lane_ready[lane]),
      .flush        (dsk_flush[lane]),
      .credit       (dsk_credit[lane]),
      .out_valid    (dsk_valid[lane]),
      .out_word     (dsk_word[lane]),
      .out_arrivals (dsk_arrivals[lane])
    );
  end

  rx_check #(
    .DESKEW_DEPTH (DESKEW_DEPTH),
    .QUEUE_DEPTH  (RX_QUEUE_DEPTH)
  ) u_rx_check (
    .clk             (core_clk),
    .rst             (core_rst),
    .cfg_train_mode  (cfg_train_mode),
    .lane_down       (lane_down),
    .lane_overflow   (lane_overflow),
    .dsk_valid       (dsk_valid),
    .dsk_word        (dsk_word),
    .dsk_arrivals    (dsk_arrivals),
    .dsk_credit      (dsk_credit),
    .dsk_flush       (dsk_flush),
    .fb_valid        (fb_valid),
    .fb_words        (fb_words),
    .rx_rec_valid    (rx_rec_valid),
    .rx_rec_data     (rx_rec_data),
    .rx_good         (rx_good),
    .rx_bad          (rx_bad),
    .lane_event      (lane_event),
    .lane_event_mask (lane_event_mask)
  );

  status u_status (
    .clk            (core_clk),
    .rst            (core_rst),
    .rst_port       (core_rst_port),
    .rx_rec_valid   (rx_rec_valid),
    .rx_rec_data    (rx_rec_data),
    .trn_rec_valid  (trn_rec_valid),
    .trn_rec_data   (trn_rec_data),
    .host_rec_valid (host_rec_valid),
    .host_rec_data  (host_rec_data),
    .ack_credit     (ack_credit),
    .ack_reserve    (ack_reserve),
    .dropped_total  (dropped_total),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

endmodule
