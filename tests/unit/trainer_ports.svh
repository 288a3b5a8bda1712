// Trainer ports and instance, for the trainer unit benches

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         cfg_train_mode = 1'b0;
  logic         train_start = 1'b0;
  logic         train_stop = 1'b0;
  logic [2:0]   train_state;
  logic [3:0]   train_timeouts;
  logic [15:0]  train_fb_count;
  logic [31:0]  eq_state;
  logic         trn_pat_req;
  logic [7:0]   trn_pat_addr;
  logic [127:0] pat_rdata;
  logic         fb_valid = 1'b0;
  logic [127:0] fb_words = '0;
  logic         trn_valid;
  logic         trn_ready = 1'b0;
  logic [127:0] trn_data;
  logic         trn_marker;
  logic         trn_last;
  logic         trn_rec_valid;
  logic [63:0]  trn_rec_data;

  // Each bench declares the configuration inputs from cfg_train_base to cfg_eq_max itself, with
  // the values that it starts from.
  trainer dut (.*);
