// Four deskew lanes and rx_check, for the receive check unit benches

  logic [3:0]       lane_valid = '0;
  logic [31:0]      lane_data [4];
  logic [3:0]       lane_ready;
  logic [3:0]       lane_down = '0;
  logic [3:0]       lane_overflow = '0;
  logic [3:0]       dsk_valid;
  logic [3:0][33:0] dsk_word;
  logic [3:0][5:0]  dsk_arrivals;
  logic [3:0]       dsk_credit;
  logic [3:0]       dsk_flush;
  logic             fb_valid;
  logic [127:0]     fb_words;
  logic             rx_rec_valid;
  logic [63:0]      rx_rec_data;
  logic             rx_good;
  logic             rx_bad;
  logic             lane_event;
  logic [3:0]       lane_event_mask;

  // Each bench declares clk, core_rst, cfg_train_mode, DESKEW_DEPTH and QUEUE_DEPTH itself.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    deskew #(
      .LANE         (lane),
      .DESKEW_DEPTH (DESKEW_DEPTH),
      .CREDITS      (QUEUE_DEPTH)
    ) u_deskew (
      .clk          (clk),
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
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) dut (
    .clk             (clk),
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
