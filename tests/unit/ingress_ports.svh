// Ingress ports, instance and reset chain, for the ingress unit benches

  logic         clk = 1'b0;
  logic         rst;
  logic         rst_port;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [1:0]   body_req;
  logic [1:0]   body_we;
  logic [7:0]   body_addr0;
  logic [7:0]   body_addr1;
  logic [127:0] body_wdata0;
  logic [127:0] body_wdata1;
  logic         exp_body_req = 1'b0;
  logic [8:0]   exp_body_addr = '0;
  logic [9:0]   body_free = '0;
  logic         desc_req;
  logic         desc_we;
  logic [6:0]   desc_addr;
  logic [127:0] desc_wdata;
  logic         exp_desc_req = 1'b0;
  logic [6:0]   exp_desc_addr = '0;
  logic [7:0]   desc_tail;
  logic [7:0]   desc_head = '0;
  logic         exp_busy = 1'b0;
  logic         pat_req;
  logic         pat_we;
  logic [7:0]   pat_addr;
  logic [127:0] pat_wdata;
  logic         trn_pat_req = 1'b0;
  logic [7:0]   trn_pat_addr = '0;
  logic         dist_drained = 1'b1;
  logic         tx_packet_done = 1'b0;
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
  logic         tx_cfg_echo = 1'b0;
  logic [7:0]   tx_underflow_gray = '0;
  logic         txf_running = 1'b0;
  logic         rx_good = 1'b0;
  logic         rx_bad = 1'b0;
  logic         lane_event = 1'b0;
  logic [3:0]   lane_event_mask = '0;
  logic         ack_credit = 1'b1;
  logic         ack_reserve;
  logic         host_rec_valid;
  logic [63:0]  host_rec_data;

  // Each bench declares the status inputs (train_state, train_timeouts, train_fb_count, eq_state,
  // dropped_total) itself, with values of its own.
  ingress dut (.*);

  // Reset chain as the reset synchronizer makes it
  // Each bench shifts reset_request in from one of its own clocked processes. A new process here
  // would move the random seeds of every later process, and with them the stimulus of each seed.
  logic reset_request = 1'b1;
  logic [2:0] reset_chain = 3'b111;

  assign rst      = reset_chain[1];
  assign rst_port = reset_chain[0] || reset_chain[2];
