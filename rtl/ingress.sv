// Host ingress
//
// Ingress takes host packets into a two-beat buffer behind a registered s_axis_tready, parses
// them at the head of the buffer, and writes template bodies, descriptors and pattern words
// into their memories, always giving way to the expander's and the trainer's reads. It holds
// the sixteen registers and the counters. A configuration packet waits at the head until the
// traffic ahead of it has drained, is applied once a status entry is held for it, waits until
// the transmit clock has taken the lane enables, and is then acknowledged. A template that waits
// for room in the rings is refused when a configuration packet's wait behind it runs out, or
// when the rings have not been able to drain for DRAIN_TIMEOUT core cycles.
module ingress #(
  parameter int DESKEW_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [1:0]   body_req,
  output logic [1:0]   body_we,
  output logic [7:0]   body_addr0,
  output logic [7:0]   body_addr1,
  output logic [127:0] body_wdata0,
  output logic [127:0] body_wdata1,
  input  logic         exp_body_req,
  input  logic [8:0]   exp_body_addr,
  input  logic [9:0]   body_free,

  output logic         desc_req,
  output logic         desc_we,
  output logic [6:0]   desc_addr,
  output logic [127:0] desc_wdata,
  input  logic         exp_desc_req,
  input  logic [6:0]   exp_desc_addr,
  output logic [7:0]   desc_tail,
  input  logic [7:0]   desc_head,
  input  logic         exp_busy,

  output logic         pat_req,
  output logic         pat_we,
  output logic [7:0]   pat_addr,
  output logic [127:0] pat_wdata,
  input  logic         trn_pat_req,
  input  logic [7:0]   trn_pat_addr,

  input  logic         dist_drained,
  input  logic         tx_packet_done,

  output logic         cfg_train_mode,
  output logic [5:0]   cfg_idle_level,
  output logic [7:0]   cfg_train_base,
  output logic [7:0]   cfg_train_len_m1,
  output logic [15:0]  cfg_fb_timeout,
  output logic [3:0]   cfg_max_timeouts,
  output logic [7:0]   cfg_eq_init,
  output logic [7:0]   cfg_eq_max,
  output logic         train_start,
  output logic         train_stop,
  input  logic [2:0]   train_state,
  input  logic [3:0]   train_timeouts,
  input  logic [15:0]  train_fb_count,
  input  logic [31:0]  eq_state,

  output logic [3:0]   tx_cfg_lane_en,
  output logic         tx_cfg_toggle,
  input  logic         tx_cfg_echo,
  input  logic [7:0]   tx_underflow_gray,
  input  logic         txf_running,

  input  logic         rx_good,
  input  logic         rx_bad,
  input  logic         lane_event,
  input  logic [3:0]   lane_event_mask,
  input  logic [15:0]  dropped_total,

  input  logic         ack_credit,
  output logic         ack_reserve,
  output logic         host_rec_valid,
  output logic [63:0]  host_rec_data
);

  localparam logic [7:0] TYPE_TEMPLATE = 8'h01;
  localparam logic [7:0] TYPE_PATTERN  = 8'h02;
  localparam logic [7:0] TYPE_CONFIG   = 8'h03;

  localparam logic [3:0] CAUSE_TYPE = 4'd1;
  localparam logic [3:0] CAUSE_LAST = 4'd2;
  localparam logic [3:0] CAUSE_KEEP = 4'd3;
  localparam logic [3:0] CAUSE_ROOM = 4'd4;

  localparam logic [3:0] REG_CTRL          = 4'd0;
  localparam logic [3:0] REG_IDLE_LEVEL    = 4'd1;
  localparam logic [3:0] REG_TRAIN_PATTERN = 4'd2;
  localparam logic [3:0] REG_TRAIN_TIMER   = 4'd3;
  localparam logic [3:0] REG_TRAIN_CMD     = 4'd4;
  localparam logic [3:0] REG_EQ_LIMITS     = 4'd5;
  localparam logic [3:0] REG_DRAIN_TIMEOUT = 4'd6;
  localparam logic [3:0] REG_SCRATCH       = 4'd14;

  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  // Input buffer, head and one spare beat
  logic         ready_q;
  logic         accept;
  logic         first_beat_q;
  logic         config_type;
  logic         incoming_config;
  logic         pop;

  logic         head_valid_q;
  logic [127:0] head_data_q;
  logic [15:0]  head_keep_q;
  logic         head_last_q;
  logic         head_config_q;
  logic         spare_valid_q;
  logic [127:0] spare_data_q;
  logic [15:0]  spare_keep_q;
  logic         spare_last_q;
  logic         spare_config_q;

  logic         head_free;
  logic         head_valid_next;
  logic         spare_valid_next;

  assign accept          = s_axis_tvalid && ready_q;
  assign config_type     = s_axis_tdata[127:120] == TYPE_CONFIG;
  assign incoming_config = first_beat_q && config_type;
  assign head_free       = !head_valid_q || pop;

  always_comb begin
    if (head_free) begin
      head_valid_next  = spare_valid_q || accept;
      spare_valid_next = spare_valid_q && accept;
    end else begin
      head_valid_next  = head_valid_q;
      spare_valid_next = spare_valid_q || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
      first_beat_q  <= 1'b1;
    end else begin
      head_valid_q  <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      if (accept) begin
        first_beat_q <= s_axis_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (spare_valid_q) begin
        head_data_q <= spare_data_q;
        head_keep_q <= spare_keep_q;
        head_last_q <= spare_last_q;
      end else begin
        head_data_q <= s_axis_tdata;
        head_keep_q <= s_axis_tkeep;
        head_last_q <= s_axis_tlast;
      end
    end
    // The spare takes every beat while it is empty, and its valid flag tells whether it counts
    if (!spare_valid_q) begin
      spare_data_q   <= s_axis_tdata;
      spare_keep_q   <= s_axis_tkeep;
      spare_last_q   <= s_axis_tlast;
      spare_config_q <= incoming_config;
    end
  end

  // The port stays closed while a configuration packet is held, so no beat follows it in.
  // The host's tvalid and type byte arrive late in the cycle. The next tready and the head's
  // configuration flag are therefore prepared from registers for each case, and the port only
  // selects between them.
  logic ready_idle;
  logic ready_other;
  logic ready_typed;
  logic head_config_other;
  logic head_config_typed;

  // No beat, another beat, a beat of the configuration type
  assign ready_idle  = head_free ? !(spare_valid_q && spare_config_q)
                                 : !spare_valid_q && !(head_valid_q && head_config_q);
  assign ready_other = ready_q ? head_free && !spare_valid_q : ready_idle;
  assign ready_typed = (ready_q && first_beat_q) ? 1'b0 : ready_other;

  assign head_config_other = head_free ? spare_valid_q && spare_config_q : head_config_q;
  assign head_config_typed = (head_free && !spare_valid_q) ? first_beat_q : head_config_other;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_q <= 1'b0;
    end else if (!s_axis_tvalid) begin
      ready_q <= ready_idle;
    end else begin
      ready_q <= config_type ? ready_typed : ready_other;
    end
  end

  always_ff @(posedge clk) begin
    head_config_q <= config_type ? head_config_typed : head_config_other;
  end

  assign s_axis_tready = ready_q;

  // Parser
  typedef enum logic [1:0] {
    PARSE_COMMAND,
    PARSE_BODY,
    PARSE_PATTERN,
    PARSE_DISCARD
  } parse_t;

  parse_t      parse_q;
  logic [7:0]  head_type;
  logic        template_ok;
  logic        pattern_ok;
  logic        config_ok;

  assign head_type   = head_data_q[127:120];
  assign template_ok = head_type == TYPE_TEMPLATE;
  assign pattern_ok  = head_type == TYPE_PATTERN;
  assign config_ok   = head_type == TYPE_CONFIG;

  // Template in progress
  logic [9:0]  tpl_bytes_m1_q;
  logic [5:0]  tpl_tag_q;
  logic [2:0]  tpl_kind_q;
  logic [7:0]  tpl_repeat_q;
  logic [9:0]  tpl_start_q;
  logic [6:0]  beats_left_q;
  logic        body_last_q;
  logic [15:0] last_keep_q;
  logic [9:0]  write_ptr_q;

  // Pattern in progress
  logic [7:0]  pat_addr_q;
  logic [7:0]  pat_count_q;
  logic        pat_count_full_q;

  // Descriptor ring
  logic [7:0]  desc_tail_q;
  logic        desc_pending_q;
  logic [36:0] desc_word_q;
  logic        desc_full;
  logic        desc_write;

  // The expander's head is taken a cycle late, which only makes the ring look fuller
  logic [7:0] desc_head_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_head_q <= 8'd0;
    end else begin
      desc_head_q <= desc_head;
    end
  end

  assign desc_full  = (desc_tail_q[7] != desc_head_q[7]) && (desc_tail_q[6:0] == desc_head_q[6:0]);
  assign desc_write = desc_pending_q && !exp_desc_req;

  // Body ring, full at 512 beats
  logic body_full;
  logic bank_busy;

  // The expander's free pointer is taken a cycle late, which only makes the ring look fuller
  logic [9:0] body_free_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      body_free_q <= 10'd0;
    end else begin
      body_free_q <= body_free;
    end
  end

  assign body_full = (write_ptr_q[9] != body_free_q[9]) && (write_ptr_q[8:0] == body_free_q[8:0]);
  assign bank_busy = exp_body_req && (exp_body_addr[0] == write_ptr_q[0]);

  // Head beat checks
  logic        body_last;
  logic        body_early;
  logic        body_late;
  logic        body_keep_bad;
  logic        body_bad;
  logic        body_write;
  logic        body_refused;
  logic        refuse_q;
  logic        pattern_late;
  logic        pattern_write;

  assign body_last     = body_last_q;
  assign body_early    = head_last_q && !body_last;
  assign body_late     = !head_last_q && body_last;
  assign body_keep_bad = head_keep_q != (body_last ? last_keep_q : 16'hFFFF);
  assign body_bad      = body_early || body_late || body_keep_bad;
  assign body_write    = head_valid_q && parse_q == PARSE_BODY && !body_bad && !body_full
                      && !bank_busy;

  // A body beat that finds the ring full is refused once refuse_q is set (below)
  assign body_refused  = head_valid_q && parse_q == PARSE_BODY && !body_bad && body_full
                      && refuse_q;

  assign pattern_late  = !head_last_q && pat_count_full_q;
  assign pattern_write = head_valid_q && parse_q == PARSE_PATTERN && !pattern_late && !trn_pat_req;

  // Configuration sequence
  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_DRAIN,
    CFG_RESERVE,
    CFG_APPLY,
    CFG_TOGGLE,
    CFG_ECHO,
    CFG_READ,
    CFG_ACK
  } cfg_t;

  cfg_t cfg_q;
  logic config_start;

  assign config_start = head_valid_q && parse_q == PARSE_COMMAND && config_ok && head_last_q
                     && cfg_q == CFG_IDLE;

  // Parser actions on the head beat
  logic       error_event;
  logic [3:0] error_cause;
  logic [7:0] error_type;
  logic       ack_event;
  parse_t     parse_next;

  always_comb begin
    pop         = 1'b0;
    error_event = 1'b0;
    error_cause = CAUSE_TYPE;
    error_type  = head_type;
    parse_next  = parse_q;
    if (head_valid_q) begin
      case (parse_q)
        PARSE_COMMAND: begin
          if (template_ok) begin
            if (head_last_q) begin
              pop         = 1'b1;
              error_event = 1'b1;
              error_cause = CAUSE_LAST;
            end else if (!desc_full && !desc_pending_q) begin
              pop        = 1'b1;
              parse_next = PARSE_BODY;
            end else if (refuse_q && desc_full) begin
              pop         = 1'b1;
              error_event = 1'b1;
              error_cause = CAUSE_ROOM;
              parse_next  = PARSE_DISCARD;
            end
          end else if (pattern_ok) begin
            pop = 1'b1;
            if (head_last_q) begin
              error_event = 1'b1;
              error_cause = CAUSE_LAST;
            end else begin
              parse_next = PARSE_PATTERN;
            end
          end else if (config_ok) begin
            if (!head_last_q) begin
              pop         = 1'b1;
              error_event = 1'b1;
              error_cause = CAUSE_LAST;
              parse_next  = PARSE_DISCARD;
            end else begin
              pop = ack_event;
            end
          end else begin
            pop         = 1'b1;
            error_event = 1'b1;
            error_cause = CAUSE_TYPE;
            if (!head_last_q) begin
              parse_next = PARSE_DISCARD;
            end
          end
        end
        PARSE_BODY: begin
          error_type = TYPE_TEMPLATE;
          if (body_bad) begin
            pop         = 1'b1;
            error_event = 1'b1;
            error_cause = (body_early || body_late) ? CAUSE_LAST : CAUSE_KEEP;
            parse_next  = head_last_q ? PARSE_COMMAND : PARSE_DISCARD;
          end else if (body_write) begin
            pop = 1'b1;
            if (body_last) begin
              parse_next = PARSE_COMMAND;
            end
          end else if (body_refused) begin
            pop         = 1'b1;
            error_event = 1'b1;
            error_cause = CAUSE_ROOM;
            parse_next  = head_last_q ? PARSE_COMMAND : PARSE_DISCARD;
          end
        end
        PARSE_PATTERN: begin
          error_type = TYPE_PATTERN;
          if (pattern_late) begin
            pop         = 1'b1;
            error_event = 1'b1;
            error_cause = CAUSE_LAST;
            parse_next  = PARSE_DISCARD;
          end else if (pattern_write) begin
            pop = 1'b1;
            if (head_last_q) begin
              parse_next = PARSE_COMMAND;
            end
          end
        end
        default: begin
          pop = 1'b1;
          if (head_last_q) begin
            parse_next = PARSE_COMMAND;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_q        <= PARSE_COMMAND;
      write_ptr_q    <= 10'd0;
      desc_tail_q    <= 8'd0;
      desc_pending_q <= 1'b0;
    end else begin
      parse_q <= parse_next;

      // A malformed or refused template leaves no trace in the body ring
      if (parse_q == PARSE_BODY && head_valid_q && (body_bad || body_refused)) begin
        write_ptr_q <= tpl_start_q;
      end else if (body_write) begin
        write_ptr_q <= write_ptr_q + 10'd1;
      end

      if (body_write && body_last) begin
        desc_pending_q <= 1'b1;
      end else if (desc_write) begin
        desc_pending_q <= 1'b0;
      end
      if (desc_write) begin
        desc_tail_q <= desc_tail_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parse_q == PARSE_COMMAND && head_valid_q && template_ok) begin
      tpl_bytes_m1_q <= head_data_q[9:0];
      tpl_tag_q      <= head_data_q[15:10];
      tpl_kind_q     <= head_data_q[18:16];
      tpl_repeat_q   <= head_data_q[31:24];
      tpl_start_q    <= write_ptr_q;
      beats_left_q   <= {1'b0, head_data_q[9:4]} + 7'd1;
      last_keep_q    <= ~(16'hFFFE << head_data_q[3:0]);
    end else if (body_write) begin
      beats_left_q <= beats_left_q - 7'd1;
    end

    if (body_write && body_last) begin
      desc_word_q <= {tpl_start_q, tpl_repeat_q, tpl_kind_q, tpl_tag_q, tpl_bytes_m1_q};
    end

    if (parse_q == PARSE_COMMAND && head_valid_q && pattern_ok) begin
      pat_addr_q  <= head_data_q[7:0];
      pat_count_q <= 8'd0;
    end else if (pattern_write) begin
      pat_addr_q  <= pat_addr_q + 8'd1;
      pat_count_q <= pat_count_q + 8'd1;
    end
  end

  // The last body beat and the 256th pattern beat are flagged a cycle ahead, to keep the count
  // compares out of the clock gate enables that follow body_write and pattern_write. The flags
  // are recomputed every cycle rather than held. Held, body_last_q would share beats_left_q's
  // load enable and make it an 8-bit bank, which synthesis would gate on that enable.
  always_ff @(posedge clk) begin
    if (parse_q == PARSE_COMMAND && head_valid_q && template_ok) begin
      body_last_q <= head_data_q[9:4] == 6'd0;
    end else if (body_write) begin
      body_last_q <= beats_left_q == 7'd2;
    end else begin
      body_last_q <= beats_left_q == 7'd1;
    end

    if (parse_q == PARSE_COMMAND && head_valid_q && pattern_ok) begin
      pat_count_full_q <= 1'b0;
    end else if (pattern_write) begin
      pat_count_full_q <= pat_count_q == 8'd254;
    end else begin
      pat_count_full_q <= pat_count_q == 8'd255;
    end
  end

  // Memory ports: the expander's and the trainer's reads always go first
  logic read_bank1;

  assign read_bank1 = exp_body_addr[0];

  assign body_req[0]  = (exp_body_req && !read_bank1) || (body_write && !write_ptr_q[0]);
  assign body_req[1]  = (exp_body_req && read_bank1) || (body_write && write_ptr_q[0]);
  assign body_we[0]   = body_write && !write_ptr_q[0];
  assign body_we[1]   = body_write && write_ptr_q[0];
  assign body_addr0   = (exp_body_req && !read_bank1) ? exp_body_addr[8:1] : write_ptr_q[8:1];
  assign body_addr1   = (exp_body_req && read_bank1) ? exp_body_addr[8:1] : write_ptr_q[8:1];
  assign body_wdata0  = head_data_q;
  assign body_wdata1  = head_data_q;

  assign desc_req   = exp_desc_req || desc_write;
  assign desc_we    = desc_write;
  assign desc_addr  = exp_desc_req ? exp_desc_addr : desc_tail_q[6:0];
  // Header fields in the low macro, play fields in the high one
  assign desc_wdata = {46'd0, desc_word_q[36:19], 45'd0, desc_word_q[18:0]};
  assign desc_tail  = desc_tail_q;

  assign pat_req   = trn_pat_req || pattern_write;
  assign pat_we    = pattern_write;
  assign pat_addr  = trn_pat_req ? trn_pat_addr : pat_addr_q;
  assign pat_wdata = head_data_q;

  // Registers
  logic        train_mode_q;
  logic [3:0]  lane_en_q;
  logic [5:0]  idle_level_q;
  logic [7:0]  train_base_q;
  logic [7:0]  train_len_m1_q;
  logic [15:0] fb_timeout_q;
  logic [3:0]  max_timeouts_q;
  logic [7:0]  eq_init_q;
  logic [7:0]  eq_max_q;
  logic [15:0] drain_timeout_q;
  logic [31:0] scratch_q;
  logic        train_start_q;
  logic        train_stop_q;

  logic [3:0]  access_reg;
  logic        access_write;
  logic [31:0] access_value;

  assign access_reg   = head_data_q[107:104];
  assign access_write = head_data_q[108];
  assign access_value = head_data_q[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      train_mode_q    <= 1'b0;
      lane_en_q       <= 4'hF;
      idle_level_q    <= 6'h10;
      train_base_q    <= 8'h00;
      train_len_m1_q  <= 8'h0F;
      fb_timeout_q    <= 16'h1000;
      max_timeouts_q  <= 4'h4;
      eq_init_q       <= 8'h00;
      eq_max_q        <= 8'h3F;
      drain_timeout_q <= 16'hFFFF;
      scratch_q       <= 32'd0;
      train_start_q   <= 1'b0;
      train_stop_q    <= 1'b0;
    end else begin
      train_start_q <= 1'b0;
      train_stop_q  <= 1'b0;
      if (cfg_q == CFG_APPLY && access_write) begin
        case (access_reg)
          REG_CTRL: begin
            train_mode_q <= access_value[0];
            lane_en_q    <= access_value[7:4];
          end
          REG_IDLE_LEVEL: begin
            idle_level_q <= access_value[5:0];
          end
          REG_TRAIN_PATTERN: begin
            train_base_q   <= access_value[7:0];
            train_len_m1_q <= access_value[15:8];
          end
          REG_TRAIN_TIMER: begin
            fb_timeout_q   <= access_value[15:0];
            max_timeouts_q <= access_value[19:16];
          end
          REG_TRAIN_CMD: begin
            train_start_q <= access_value[0];
            train_stop_q  <= access_value[1];
          end
          REG_EQ_LIMITS: begin
            eq_init_q <= access_value[7:0];
            eq_max_q  <= access_value[15:8];
          end
          REG_DRAIN_TIMEOUT: begin
            drain_timeout_q <= access_value[15:0];
          end
          REG_SCRATCH: begin
            scratch_q <= access_value;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign cfg_train_mode   = train_mode_q;
  assign cfg_idle_level   = idle_level_q;
  assign cfg_train_base   = train_base_q;
  assign cfg_train_len_m1 = train_len_m1_q;
  assign cfg_fb_timeout   = fb_timeout_q;
  assign cfg_max_timeouts = max_timeouts_q;
  assign cfg_eq_init      = eq_init_q;
  assign cfg_eq_max       = eq_max_q;
  assign train_start      = train_start_q;
  assign train_stop       = train_stop_q;
  assign tx_cfg_lane_en   = lane_en_q;

  // Counters
  // We keep each 32-bit count in two 16-bit halves, so that no increment carries across 32
  // bits. A flag beside the low half marks it all ones a cycle ahead, and the high half steps
  // with the next pulse. The flag is exact because each count takes at most one pulse a cycle.
  logic [15:0] tx_packets_low_q;
  logic [15:0] tx_packets_high_q;
  logic        tx_packets_carry_q;
  logic [15:0] rx_good_low_q;
  logic [15:0] rx_good_high_q;
  logic        rx_good_carry_q;
  logic [15:0] rx_bad_low_q;
  logic [15:0] rx_bad_high_q;
  logic        rx_bad_carry_q;
  logic [15:0] lane_events_q;
  logic [3:0]  lane_mask_q;

  // Pulses come from across the block and are registered before the adders
  logic       packet_pulse_q;
  logic       good_pulse_q;
  logic       bad_pulse_q;
  logic       event_pulse_q;
  logic [3:0] event_mask_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_pulse_q <= 1'b0;
      good_pulse_q   <= 1'b0;
      bad_pulse_q    <= 1'b0;
      event_pulse_q  <= 1'b0;
    end else begin
      packet_pulse_q <= tx_packet_done;
      good_pulse_q   <= rx_good;
      bad_pulse_q    <= rx_bad;
      event_pulse_q  <= lane_event;
    end
  end

  always_ff @(posedge clk) begin
    event_mask_q <= lane_event_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_packets_low_q   <= 16'd0;
      tx_packets_high_q  <= 16'd0;
      tx_packets_carry_q <= 1'b0;
      rx_good_low_q      <= 16'd0;
      rx_good_high_q     <= 16'd0;
      rx_good_carry_q    <= 1'b0;
      rx_bad_low_q       <= 16'd0;
      rx_bad_high_q      <= 16'd0;
      rx_bad_carry_q     <= 1'b0;
      lane_events_q      <= 16'd0;
      lane_mask_q        <= 4'd0;
    end else begin
      if (packet_pulse_q) begin
        tx_packets_low_q   <= tx_packets_low_q + 16'd1;
        tx_packets_carry_q <= tx_packets_low_q == 16'hFFFE;
        if (tx_packets_carry_q) begin
          tx_packets_high_q <= tx_packets_high_q + 16'd1;
        end
      end
      if (good_pulse_q) begin
        rx_good_low_q   <= rx_good_low_q + 16'd1;
        rx_good_carry_q <= rx_good_low_q == 16'hFFFE;
        if (rx_good_carry_q) begin
          rx_good_high_q <= rx_good_high_q + 16'd1;
        end
      end
      if (bad_pulse_q) begin
        rx_bad_low_q   <= rx_bad_low_q + 16'd1;
        rx_bad_carry_q <= rx_bad_low_q == 16'hFFFE;
        if (rx_bad_carry_q) begin
          rx_bad_high_q <= rx_bad_high_q + 16'd1;
        end
      end
      if (event_pulse_q) begin
        lane_events_q <= lane_events_q + 16'd1;
        lane_mask_q   <= event_mask_q;
      end
    end
  end

  // Underflow count from the transmit clock, Gray coded
  logic [7:0] underflow_count;

  tx_underflow_sync u_underflow_sync (
    .clk     (clk),
    .rst     (rst),
    .running (txf_running),
    .gray    (tx_underflow_gray),
    .count   (underflow_count)
  );

  // Lane enables to the transmit clock
  logic echo;
  logic toggle_q;
  logic flip_owed_q;
  logic flip_wanted;

  bit_sync #(
    .WIDTH (1)
  ) u_echo_sync (
    .clk (clk),
    .d   (tx_cfg_echo),
    .q   (echo)
  );

  assign tx_cfg_toggle = toggle_q;

  // Each access flips the toggle only once the transmit side has echoed the previous flip, so two
  // flips never cancel while tx_clk is stopped. Where the echo still differs, the flip is owed and
  // made when that echo arrives, and the transmit side then takes the enables again.
  assign flip_wanted = flip_owed_q || cfg_q == CFG_TOGGLE;

  // Waits, each bounded by DRAIN_TIMEOUT
  logic        quiet;
  logic [2:0]  quiet_count_q;
  logic        config_pop;
  logic        cfg_held_q;
  logic [15:0] wait_count_q;
  logic        wait_expired_q;
  logic        stuck;
  logic [15:0] stuck_count_q;
  logic        stuck_expired_q;
  logic        room_refused;
  logic        timeout_q;

  // The expander, the distributor and the FIFO read pointer flag their state a cycle or
  // two apart, so the drain must be seen for several cycles in a row.
  assign quiet = desc_tail_q == desc_head_q && !desc_pending_q && !exp_busy && dist_drained;

  // A configuration packet is held from the cycle after its command beat is taken until it
  // leaves the head. The port stays closed meanwhile, so at most one is held.
  assign config_pop = head_valid_q && parse_q == PARSE_COMMAND && config_ok && pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_held_q <= 1'b0;
    end else if (accept && incoming_config) begin
      cfg_held_q <= 1'b1;
    end else if (config_pop) begin
      cfg_held_q <= 1'b0;
    end
  end

  // One wait for the held packet: behind the traffic at the head, for the drain, and for the
  // transmit side's echo. It stands still while the packet waits for a status entry, which is
  // the host's to free. The count stops at all ones, and the registered compare is sticky, so a
  // write of DRAIN_TIMEOUT within the wait leaves it bounded by the old or the new value.
  always_ff @(posedge clk) begin
    if (rst || !cfg_held_q) begin
      wait_count_q   <= 16'd0;
      wait_expired_q <= 1'b0;
    end else if (cfg_q != CFG_RESERVE) begin
      if (wait_count_q != 16'hFFFF) begin
        wait_count_q <= wait_count_q + 16'd1;
      end
      wait_expired_q <= wait_expired_q || wait_count_q >= drain_timeout_q;
    end
  end

  // The rings cannot drain while no template is sent: in training mode, and while the transmit
  // FIFO's write side is not running (the transmit side in reset or restarting).
  assign stuck = train_mode_q || !txf_running;

  always_ff @(posedge clk) begin
    if (rst || !stuck) begin
      stuck_count_q   <= 16'd0;
      stuck_expired_q <= 1'b0;
    end else begin
      if (stuck_count_q != 16'hFFFF) begin
        stuck_count_q <= stuck_count_q + 16'd1;
      end
      stuck_expired_q <= stuck_expired_q || stuck_count_q >= drain_timeout_q;
    end
  end

  // A template that waits for room is refused when the held packet's wait has run out, and with
  // no packet held when the rings have not been able to drain for DRAIN_TIMEOUT cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      refuse_q <= 1'b0;
    end else begin
      refuse_q <= cfg_held_q ? wait_expired_q : stuck_expired_q;
    end
  end

  assign room_refused = error_event && error_cause == CAUSE_ROOM;

  always_ff @(posedge clk) begin
    if (rst || !quiet) begin
      quiet_count_q <= 3'd0;
    end else if (quiet_count_q != QUIET_CYCLES) begin
      quiet_count_q <= quiet_count_q + 3'd1;
    end
  end

  logic        ack_reserve_q;
  logic        rec_valid_q;
  logic [63:0] rec_data_q;
  logic [31:0] read_value;
  logic [31:0] read_value_q;

  always_comb begin
    case (access_reg)
      4'd0:    read_value = {24'd0, lane_en_q, 3'd0, train_mode_q};
      4'd1:    read_value = {26'd0, idle_level_q};
      4'd2:    read_value = {16'd0, train_len_m1_q, train_base_q};
      4'd3:    read_value = {12'd0, max_timeouts_q, fb_timeout_q};
      4'd4:    read_value = {train_fb_count, 4'd0, train_timeouts, 5'd0, train_state};
      4'd5:    read_value = {16'd0, eq_max_q, eq_init_q};
      4'd6:    read_value = {16'd0, drain_timeout_q};
      4'd7:    read_value = eq_state;
      4'd8:    read_value = {tx_packets_high_q, tx_packets_low_q};
      4'd9:    read_value = {rx_good_high_q, rx_good_low_q};
      4'd10:   read_value = {rx_bad_high_q, rx_bad_low_q};
      4'd11:   read_value = {12'd0, lane_mask_q, lane_events_q};
      4'd12:   read_value = {24'd0, underflow_count};
      4'd13:   read_value = {16'd0, dropped_total};
      4'd14:   read_value = scratch_q;
      default: read_value = {16'h5053, 8'(DESKEW_DEPTH), 8'h04};
    endcase
  end

  assign ack_event = cfg_q == CFG_ACK;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_q          <= CFG_IDLE;
      toggle_q       <= 1'b0;
      ack_reserve_q  <= 1'b0;
      timeout_q      <= 1'b0;
      flip_owed_q    <= 1'b0;
    end else begin
      ack_reserve_q <= 1'b0;
      if (flip_wanted) begin
        if (echo == toggle_q) begin
          toggle_q    <= !toggle_q;
          flip_owed_q <= 1'b0;
        end else begin
          flip_owed_q <= 1'b1;
        end
      end
      // The timeout bit also tells of a template ahead that was refused for the packet's wait
      if (!cfg_held_q) begin
        timeout_q <= 1'b0;
      end else if (room_refused && wait_expired_q) begin
        timeout_q <= 1'b1;
      end
      case (cfg_q)
        CFG_IDLE: begin
          if (config_start) begin
            cfg_q <= CFG_DRAIN;
          end
        end
        CFG_DRAIN: begin
          if (train_mode_q || quiet_count_q == QUIET_CYCLES) begin
            cfg_q <= CFG_RESERVE;
          end else if (wait_expired_q) begin
            timeout_q <= 1'b1;
            cfg_q     <= CFG_RESERVE;
          end
        end
        CFG_RESERVE: begin
          if (ack_credit) begin
            ack_reserve_q <= 1'b1;
            cfg_q         <= CFG_APPLY;
          end
        end
        CFG_APPLY: begin
          cfg_q <= CFG_TOGGLE;
        end
        CFG_TOGGLE: begin
          cfg_q <= CFG_ECHO;
        end
        CFG_ECHO: begin
          if (echo == toggle_q && !flip_owed_q) begin
            cfg_q <= CFG_READ;
          end else if (wait_expired_q) begin
            timeout_q <= 1'b1;
            cfg_q     <= CFG_READ;
          end
        end
        CFG_READ: begin
          cfg_q <= CFG_ACK;
        end
        default: begin
          cfg_q <= CFG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    read_value_q <= read_value;
  end

  assign ack_reserve = ack_reserve_q;

  // Acknowledgements and host errors share one record port and never meet
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= error_event || ack_event;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_event) begin
      rec_data_q <= {4'h1, head_data_q[119:112], access_reg, access_write, timeout_q, 14'd0,
                     read_value_q};
    end else begin
      rec_data_q <= {4'h5, error_cause, error_type, 48'd0};
    end
  end

  assign host_rec_valid = rec_valid_q;
  assign host_rec_data  = rec_data_q;

endmodule
