// Transmit path testbench: expander, distributor, transmit FIFO and lanes
`timescale 1ps / 100fs

// REVISION is 1 for release 1.5, and 3 or later with the idle level change, where no IDLE_LEVEL runs
// the FIFO dry
module tx_path_tb #(
  parameter int REVISION = 1
);

  import tx_reference_pkg::*;

  localparam real CORE_PERIOD = 889.0;
  localparam int TX_PERIOD = 1600;

  logic         core_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         tx_rst_n = 1'b0;

  logic         cfg_train_mode = 1'b0;
  logic [5:0]   cfg_idle_level = 6'd16;
  logic [3:0]   cfg_lane_en = 4'hF;
  logic         cfg_toggle = 1'b0;
  logic         cfg_echo;
  logic [7:0]   underflow_gray;

  logic [7:0]   desc_tail = '0;
  logic [7:0]   desc_head;
  logic         exp_desc_req;
  logic [6:0]   exp_desc_addr;
  logic [127:0] desc_rdata;
  logic         exp_body_req;
  logic [8:0]   exp_body_addr;
  logic [127:0] body_rdata0;
  logic [127:0] body_rdata1;
  logic [9:0]   body_free;
  logic         exp_busy;

  logic         pkt_valid;
  logic         pkt_ready;
  logic [127:0] pkt_data;
  logic         pkt_marker;
  logic         pkt_last;
  logic         trn_valid = 1'b0;
  logic         trn_ready;
  logic [127:0] trn_data;
  logic         trn_marker;
  logic         trn_last;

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
  logic         dist_drained;
  logic         tx_packet_done;
  logic [31:0]  tx_lane0_data;
  logic [31:0]  tx_lane1_data;
  logic [31:0]  tx_lane2_data;
  logic [31:0]  tx_lane3_data;

  // core_stop holds core_clk low with the resets high, so that the write side stops
  bit core_stop = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk && !core_stop;

  // The transmit clock can be stopped low, to hold the FIFO reads
  logic tx_stop = 1'b0;

  initial begin
    repeat ($urandom % TX_PERIOD) #1;
    forever begin
      #(TX_PERIOD / 2);
      if (!tx_stop || tx_clk) begin
        tx_clk = !tx_clk;
      end
    end
  end

  expander u_expander (
    .clk            (core_clk),
    .rst            (core_rst),
    .cfg_train_mode (cfg_train_mode),
    .desc_tail      (desc_tail),
    .desc_head      (desc_head),
    .exp_desc_req   (exp_desc_req),
    .exp_desc_addr  (exp_desc_addr),
    .desc_rdata     (desc_rdata),
    .exp_body_req   (exp_body_req),
    .exp_body_addr  (exp_body_addr),
    .body_rdata0    (body_rdata0),
    .body_rdata1    (body_rdata1),
    .body_free      (body_free),
    .exp_busy       (exp_busy),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_data       (pkt_data),
    .pkt_marker     (pkt_marker),
    .pkt_last       (pkt_last)
  );

  // The transmit reset pin seen on the core clock, as the top level builds it
  logic tx_seen_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_tx_pin_reset (.clk(core_clk), .rst_n_in(tx_rst_n), .rst(tx_seen_rst), .rst_port(),
                             .rst_hold());

  distributor u_dist (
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
    .txf_running    (),
    .dist_drained   (dist_drained),
    .tx_packet_done (tx_packet_done)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tx_fifo_mem u_fifo (
    .test_enable (1'b0),
    .wclk        (core_clk),
    .we          (txf_we),
    .waddr       (txf_waddr),
    .wdata       (txf_wdata),
    .rclk        (tx_clk),
    .re          (txf_re),
    .raddr       (txf_raddr),
    .rdata       (txf_rdata)
  );

  tx_lane u_lane (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .core_rst_n     (~core_rst),
    .txf_re         (txf_re),
    .txf_raddr      (txf_raddr),
    .txf_rdata      (txf_rdata),
    .txf_wr_gray    (txf_wr_gray),
    .txf_wr_phase   (txf_wr_phase),
    .txf_rd_gray    (txf_rd_gray),
    .txf_rd_phase   (txf_rd_phase),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_toggle     (cfg_toggle),
    .cfg_echo       (cfg_echo),
    .underflow_gray (underflow_gray),
    .lane0_word     (tx_lane0_data),
    .lane1_word     (tx_lane1_data),
    .lane2_word     (tx_lane2_data),
    .lane3_word     (tx_lane3_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Descriptor and body memories, read at the request, data three cycles later
  logic [127:0] desc_mem [128];
  logic [127:0] body_mem [512];
  logic [2:1]   desc_pipe;
  logic [127:0] desc_word [2:1];
  logic [2:1]   body_pipe;
  logic [2:1]   bank_pipe;
  logic [127:0] body_word [2:1];

  always @(posedge core_clk) begin
    desc_pipe <= {desc_pipe[1], exp_desc_req};
    desc_word[1] <= desc_mem[exp_desc_addr];
    desc_word[2] <= desc_word[1];
    if (desc_pipe[2]) begin
      desc_rdata <= desc_word[2];
    end
    body_pipe <= {body_pipe[1], exp_body_req};
    bank_pipe <= {bank_pipe[1], exp_body_addr[0]};
    body_word[1] <= body_mem[exp_body_addr];
    body_word[2] <= body_word[1];
    if (body_pipe[2] && !bank_pipe[2]) begin
      body_rdata0 <= body_word[2];
    end
    if (body_pipe[2] && bank_pipe[2]) begin
      body_rdata1 <= body_word[2];
    end
  end

  // Expected frames before scrambling, as {first, last, data}
  logic [129:0] packet_beats [$];
  logic [129:0] train_beats [$];
  logic [4:0]   next_number = '0;
  logic [9:0]   body_write = '0;
  logic [9:0]   body_released = '0;

  // Host body writes wait one cycle behind a release, as they lose to the read in that cycle
  always @(posedge core_clk) begin
    body_released <= body_free;
  end

  task automatic add_template(input int bytes, input int repeats);
    int           beats;
    logic [7:0]   payload [$];
    logic [127:0] beat;
    logic [9:0]   start;
    logic [15:0]  crc;
    logic [2:0]   kind;
    logic [5:0]   tag;

    beats = (bytes + 15) / 16;
    kind = 3'($urandom);
    tag = 6'($urandom);
    while (8'(desc_tail - desc_head) >= 8'd128 || 10'(body_write - body_released) > 10'(512 - beats)) begin
      @(negedge core_clk);
    end
    start = body_write;
    for (int k = 0; k < bytes; k++) begin
      payload.push_back(8'($urandom));
    end
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < 16; k++) begin
        beat[8 * k +: 8] = (16 * b + k < bytes) ? payload[16 * b + k] : 8'($urandom);
      end
      body_mem[9'(body_write)] = beat;
      body_write = body_write + 10'd1;
    end
    crc = crc16(payload);
    desc_mem[desc_tail[6:0]] = {46'd0, start, 8'(repeats), 45'd0, kind, tag, 10'(bytes - 1)};
    desc_tail = desc_tail + 8'd1;

    for (int play = 0; play <= repeats; play++) begin
      packet_beats.push_back({1'b1, 1'b0, {4{marker_word(START_CODE, next_number)}}});
      packet_beats.push_back({1'b0, 1'b0, {4{header_word({kind, tag, next_number, 10'(bytes - 1)})}}});
      for (int b = 0; b < beats; b++) begin
        for (int k = 0; k < 16; k++) begin
          beat[8 * k +: 8] = (16 * b + k < bytes) ? payload[16 * b + k] : 8'h00;
        end
        packet_beats.push_back({1'b0, 1'b0, beat});
      end
      packet_beats.push_back({1'b0, 1'b1, 112'd0, crc});
      next_number = next_number + 5'd1;
    end
  endtask

  // Trainer model: frames back to back, a new beat as soon as one is taken
  logic       trainer_on = 1'b0;
  int         train_length = 8;
  int         train_word = 0;
  logic [4:0] train_count = '0;
  logic       train_accepted;

  assign train_accepted = trn_valid && trn_ready;

  logic trainer_abort = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      trn_valid <= 1'b0;
      train_word = 0;
    end else if (trainer_abort) begin
      if (trn_valid && trn_ready) begin
        train_beats.push_back({trn_marker, trn_last, trn_data});
      end
      trn_valid <= 1'b0;
      train_word = 0;
    end else if (!trn_valid || trn_ready) begin
      if (trn_valid) begin
        train_beats.push_back({trn_marker, trn_last, trn_data});
      end
      if (trainer_on || train_word != 0) begin
        trn_valid <= 1'b1;
        trn_marker <= train_word == 0;
        trn_last <= train_word == train_length;
        if (train_word == 0) begin
          trn_data <= {4{marker_word(TRAIN_CODE, train_count)}};
          train_count = train_count + 5'd1;
        end else begin
          trn_data <= {$urandom, $urandom, $urandom, $urandom};
        end
        train_word = (train_word == train_length) ? 0 : train_word + 1;
      end else begin
        trn_valid <= 1'b0;
      end
    end
  end

  // Core-side checker of every FIFO write
  typedef enum {FRAME_NONE, FRAME_PACKET, FRAME_TRAIN} frame_t;

  logic [30:0]  model [4];
  frame_t       frame = FRAME_NONE;
  logic         idle_resync = 1'b1;
  logic         frame_resync = 1'b0;
  logic         restarted = 1'b0;
  int           packets_written = 0;
  int           packet_done_pulses = 0;
  logic [128:0] written [$];
  int           written_epoch [$];
  int           write_epoch = 0;
  int           written_packets = 0;
  logic         last_accept = 1'b0;
  logic [127:0] last_accept_data;
  logic         train_phase_started = 1'b0;
  logic         train_cut = 1'b0;
  int           ahead_seen;
  int           fifo_writes = 0;
  int           fifo_reads = 0;
  int           cap_seen = 0;

  function automatic logic [127:0] scramble_beat(input logic [127:0] beat);
    logic [127:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[32 * lane +: 32] = scramble_word(model[lane], beat[32 * lane +: 32]);
    end
    return result;
  endfunction

  function automatic bit all_lanes(input logic [127:0] beat, input logic [23:0] code);
    return beat[31:0] == beat[63:32] && beat[31:0] == beat[95:64] && beat[31:0] == beat[127:96]
        && beat[31:5] == {code, 3'b000};
  endfunction

  task automatic check_write(input logic [127:0] beat);
    logic [30:0]  saved [4];
    logic [127:0] idle;
    logic         idle_match;
    logic         is_packet;
    is_packet = 1'b0;
    saved = model;

    // Idle beat expected from the model. The first idle beat after a reset or a restart is ALIGN
    // on every lane, which reseeds all four scramblers.
    if (idle_resync) begin
      for (int lane = 0; lane < 4; lane++) begin
        idle[32 * lane +: 32] = marker_word(ALIGN_CODE, 5'd0);
        model[lane] = scrambler_seed(lane);
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        idle[32 * lane +: 32] = scramble_word(model[lane], 32'd0);
        if (is_marker_word(idle[32 * lane +: 32])) begin
          idle[32 * lane +: 32] = marker_word(ALIGN_CODE, 5'd0);
          model[lane] = scrambler_seed(lane);
        end
      end
    end
    idle_match = beat == idle;

    if (frame == FRAME_NONE && idle_match) begin
      idle_resync = 1'b0;
    end else begin
      model = saved;
      if (frame == FRAME_NONE && all_lanes(beat, START_CODE)) begin
        if (frame_resync) begin
          for (int n = 0; n < 4000 && packet_beats.size() != 0 && packet_beats[0][127:0] != beat; n++) begin
            void'(packet_beats.pop_front());
          end
        end
        if (packet_beats.size() == 0 || packet_beats[0] != {2'b10, beat}) begin
          fail($sformatf("START marker %h not expected", beat[31:0]));
        end else begin
          void'(packet_beats.pop_front());
        end
        frame = FRAME_PACKET;
        is_packet = 1'b1;
        idle_resync = 1'b0;
        frame_resync = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          model[lane] = scrambler_seed(lane);
        end
      end else if (frame == FRAME_NONE && all_lanes(beat, TRAIN_CODE)) begin
        if (frame_resync) begin
          for (int n = 0; n < 4000 && train_beats.size() != 0 && train_beats[0][127:0] != beat; n++) begin
            void'(train_beats.pop_front());
          end
        end
        if (train_beats.size() == 0 || train_beats[0] != {2'b10, beat}) begin
          fail($sformatf("TRAIN marker %h not expected", beat[31:0]));
        end else begin
          void'(train_beats.pop_front());
        end
        frame = FRAME_TRAIN;
        idle_resync = 1'b0;
        frame_resync = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          model[lane] = scrambler_seed(lane);
        end
      end else if (frame == FRAME_PACKET) begin
        is_packet = 1'b1;
        if (packet_beats.size() == 0) begin
          fail("packet beat written with none expected");
        end else if (scramble_beat(packet_beats[0][127:0]) != beat) begin
          fail($sformatf("packet beat %h written, %h expected before scrambling", beat,
                         packet_beats[0][127:0]));
          void'(packet_beats.pop_front());
        end else begin
          if (packet_beats[0][128]) begin
            frame = FRAME_NONE;
            packets_written++;
          end
          void'(packet_beats.pop_front());
        end
      end else if (frame == FRAME_TRAIN && train_cut && train_beats.size() == 0) begin
        // Frame cut by clearing TRAIN_MODE: what follows must be an idle
        frame = FRAME_NONE;
        train_cut = 1'b0;
        model = saved;
        check_write(beat);
        return;
      end else if (frame == FRAME_TRAIN) begin
        if (train_beats.size() == 0 || train_beats[0][127:0] != beat) begin
          fail($sformatf("training word %h written out of order", beat));
        end else begin
          if (train_beats[0][128]) begin
            frame = FRAME_NONE;
          end
          void'(train_beats.pop_front());
        end
      end else begin
        fail($sformatf("beat %h written between frames is neither idle nor marker", beat));
      end
    end
    written.push_back({is_packet, beat});
    written_epoch.push_back(write_epoch);
    if (is_packet) begin
      written_packets++;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        model[lane] = scrambler_seed(lane);
      end
      frame = FRAME_NONE;
      last_accept <= 1'b0;
    end else begin
      // A restart of the FIFO cuts the frame being written, and whole frames taken in the
      // meantime may be lost, which the next marker sorts out
      if (!u_dist.running) begin
        if (frame == FRAME_PACKET) begin
          while (packet_beats.size() != 0 && !packet_beats[0][128]) begin
            void'(packet_beats.pop_front());
          end
          if (packet_beats.size() != 0) begin
            void'(packet_beats.pop_front());
          end
        end
        frame = FRAME_NONE;
        idle_resync = 1'b1;
        frame_resync = 1'b1;
      end
      if (txf_we && u_dist.running) begin
        check_write(txf_wdata);
      end

      // A training beat is written in the cycle after it is taken
      if (last_accept && !(txf_we && txf_wdata == last_accept_data) && u_dist.running) begin
        fail("training beat not written in the cycle after it was taken");
      end
      last_accept <= train_accepted && !u_dist.discard;
      last_accept_data <= trn_data;

      // Training fill cap: the beats that the FIFO holds, counted at its memory ports, the beat being
      // written and the word waiting in the trainer's output register
      if (cfg_train_mode && trainer_on && train_phase_started) begin
        ahead_seen = fifo_writes - fifo_reads + 32'(txf_we) + 32'(trn_valid);
        if (ahead_seen > 8) begin
          fail($sformatf("training beats %0d in the FIFO + %0d + %0d over 8", fifo_writes - fifo_reads, txf_we,
                         trn_valid));
        end
        if (ahead_seen > cap_seen) begin
          cap_seen = ahead_seen;
        end
      end
      if (!u_dist.running) begin
        fifo_writes = fifo_reads;
      end else if (txf_we) begin
        fifo_writes++;
      end

      // Drained means every packet beat has left the FIFO, or was lost in a restart
      if (dist_drained && (u_dist.write_valid && u_dist.write_packet
          || written_packets != 0 && written_epoch[0] == write_epoch)) begin
        fail("dist_drained while a packet beat is still on its way");
      end
      if (tx_packet_done) begin
        packet_done_pulses++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!cfg_train_mode || !trainer_on) begin
      train_phase_started <= 1'b0;
    end else if (train_accepted) begin
      train_phase_started <= 1'b1;
    end
  end

  always @(posedge tx_clk) begin
    if (txf_re) begin
      fifo_reads++;
    end
  end

  // Each restart of the write side starts a new epoch. Beats of an older epoch that were not read
  // before the read side resumes are lost with the FIFO contents.
  logic write_running = 1'b0;
  logic read_running = 1'b0;

  always @(posedge core_clk) begin
    write_running <= u_dist.running;
    if (write_running && !u_dist.running) begin
      write_epoch++;
    end
  end

  always @(posedge tx_clk) begin
    read_running <= u_lane.running;
    if (!read_running && u_lane.running) begin
      while (written.size() != 0 && written_epoch[0] != write_epoch) begin
        if (written[0][128]) begin
          written_packets--;
        end
        void'(written.pop_front());
        void'(written_epoch.pop_front());
      end
    end
  end

  // Pin checker: a read in tx cycle t shows at the pins in t + 4
  logic [129:0] read_delay [1:4];
  logic [3:0]   enable_pins = 4'hF;
  logic         echo_seen = 1'b0;
  int           settled = 0;
  int           primed_model = 0;
  int           underflows = 0;
  int           pin_cycles = 0;
  int           pin_packet_beats = 0;
  int           pin_fillers = 0;
  logic         counting = 1'b0;
  logic         tx_reset_seen = 1'b0;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Lane hold from the reset pins. A fall of tx_rst_n or core_rst_n switches the lanes to filler
  // from the first tx_clk edge after it, and they show the pipeline again from the fifth edge
  // after both pins are high. A pin that moves at the very instant of an edge may count on either
  // side of it, so every edge is judged with such a change placed before it (view 0) and after it
  // (view 1), and the pins may match either. Times are kept in steps of 100 fs, because the pins
  // move on the half picosecond.
  typedef struct {
    longint at;
    logic   fall;
    logic   high;
  } pin_change_t;

  pin_change_t pin_changes [$];
  logic        tx_pin_seen = 1'b0;
  logic        core_pin_seen = 1'b0;
  logic        pins_high [2] = '{1'b0, 1'b0};
  logic        pins_fell [2] = '{1'b0, 1'b0};
  int          edges_high [2] = '{-1, -1};
  longint      last_edge = -1;

  always @(tx_rst_n or core_rst) begin
    pin_changes.push_back('{longint'($realtime * 10.0),
                            (tx_pin_seen && !tx_rst_n) || (core_pin_seen && core_rst),
                            tx_rst_n && !core_rst});
    tx_pin_seen = tx_rst_n;
    core_pin_seen = !core_rst;
  end

  task automatic apply_pin_change(input int view, input pin_change_t change);
    pins_fell[view] = pins_fell[view] || change.fall;
    pins_high[view] = change.high;
    if (change.high && edges_high[view] < 0) begin
      edges_high[view] = 0;
    end
  endtask

  // Held state of one edge in a view, unknown until the pins first rise
  function automatic logic hold_at_edge(input int view);
    logic held;
    if (edges_high[view] < 0) begin
      held = 1'bx;
    end else if (!pins_high[view]) begin
      edges_high[view] = 0;
      held = 1'b1;
    end else begin
      edges_high[view] = pins_fell[view] ? 1 : (edges_high[view] < 1000 ? edges_high[view] + 1 : 1000);
      held = edges_high[view] < 5;
    end
    pins_fell[view] = 1'b0;
    return held;
  endfunction

  always @(posedge tx_clk) begin
    logic [127:0] pins;
    logic [127:0] expected;
    logic [127:0] pipeline_word;
    logic [127:0] hold_word;
    logic         held [2];
    int           at_edge;
    pins = {tx_lane3_data, tx_lane2_data, tx_lane1_data, tx_lane0_data};

    // Judge the edge that made the pins now, once every pin change at its instant has been seen
    held = '{1'bx, 1'bx};
    if (last_edge >= 0) begin
      while (pin_changes.size() != 0 && pin_changes[0].at < last_edge) begin
        apply_pin_change(0, pin_changes[0]);
        apply_pin_change(1, pin_changes[0]);
        void'(pin_changes.pop_front());
      end
      at_edge = 0;
      while (at_edge < pin_changes.size() && pin_changes[at_edge].at == last_edge) begin
        apply_pin_change(0, pin_changes[at_edge]);
        at_edge++;
      end
      held[0] = hold_at_edge(0);
      held[1] = hold_at_edge(1);
      repeat (at_edge) begin
        apply_pin_change(1, pin_changes[0]);
        void'(pin_changes.pop_front());
      end
    end
    last_edge = longint'($realtime * 10.0);

    // Filler or zero while held, else the pipeline's output
    pipeline_word = read_delay[4][129] ? read_delay[4][127:0] : {4{FILLER}};
    hold_word = {4{FILLER}};
    for (int lane = 0; lane < 4; lane++) begin
      if (!enable_pins[lane]) begin
        pipeline_word[32 * lane +: 32] = '0;
        hold_word[32 * lane +: 32] = '0;
      end
    end
    if (tx_reset_seen && !$isunknown({held[0], held[1]})) begin
      expected = held[0] ? hold_word : pipeline_word;
      if (pins !== expected && pins !== (held[1] ? hold_word : pipeline_word)) begin
        fail($sformatf("pins %h, expected %h", pins, expected));
      end
    end

    if (settled > 6) begin
      if (counting) begin
        pin_cycles++;
        if (read_delay[4][129] && read_delay[4][128]) begin
          pin_packet_beats++;
        end
        if (!read_delay[4][129]) begin
          pin_fillers++;
        end
      end
      if (underflows != 32'(gray_to_binary(underflow_gray))) begin
        fail($sformatf("underflow count %0d, expected %0d", gray_to_binary(underflow_gray), underflows));
      end
    end

    // Enables reach the pins in the cycle after the echo moves
    if (cfg_echo != echo_seen) begin
      enable_pins <= cfg_lane_en;
    end
    echo_seen <= cfg_echo;

    // Nothing is tracked before the transmit side has been in reset once
    if (u_lane.rst || !tx_reset_seen) begin
      tx_reset_seen <= tx_reset_seen || u_lane.rst;
      settled <= 0;
      underflows <= 0;
      primed_model <= 0;
      for (int s = 1; s <= 4; s++) begin
        read_delay[s] <= '0;
      end
    end else begin
      settled <= settled + 1;
      if (u_lane.running && (primed_model != 0) && !txf_re && underflows != 255) begin
        underflows <= underflows + 1;
      end
      primed_model <= (u_lane.running && (primed_model != 0 || txf_re)) ? 1 : 0;
      if (txf_re) begin
        if (written.size() == 0) begin
          fail("read of a beat that was never written");
          read_delay[1] <= '0;
        end else begin
          read_delay[1] <= {1'b1, written[0]};
          if (written[0][128]) begin
            written_packets--;
          end
          void'(written.pop_front());
          void'(written_epoch.pop_front());
        end
      end else begin
        read_delay[1] <= '0;
      end
      for (int s = 2; s <= 4; s++) begin
        read_delay[s] <= read_delay[s - 1];
      end

      // Beats read before the fall or during the hold never reach the lanes
      if (held[0] === 1'b1 && held[1] === 1'b1) begin
        for (int s = 1; s <= 4; s++) begin
          read_delay[s] <= '0;
        end
      end
    end
  end

  // Phases
  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while ((packet_beats.size() != 0 && !frame_resync || exp_busy || !dist_drained
            || desc_head != desc_tail) && cycles < 100000) begin
      @(negedge core_clk);
      cycles++;
    end

    // Packets taken while the FIFO restarted and never written
    if (frame_resync) begin
      packet_beats.delete();
    end
    if (cycles == 100000) begin
      fail($sformatf("not drained: %0d packet beats left", packet_beats.size()));
    end
  endtask

  task automatic set_lanes(input logic [3:0] enables);
    cfg_lane_en = enables;
    cfg_toggle = !cfg_toggle;
    repeat (3) @(posedge core_clk);
    while (cfg_echo != cfg_toggle) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
  endtask

  task automatic measure(input int tx_cycles, output int packet_beats_seen, output int fillers);
    @(posedge tx_clk);
    pin_cycles = 0;
    pin_packet_beats = 0;
    pin_fillers = 0;
    counting = 1'b1;
    repeat (tx_cycles) @(posedge tx_clk);
    counting = 1'b0;
    packet_beats_seen = pin_packet_beats;
    fillers = pin_fillers;
  endtask

  int lengths [3] = '{1, 8, 255};

  // State whose next 32 bits are the given word. With x the bit sequence, s = x[0:30] oldest first
  // and x[i + 31] = x[i] ^ x[i + 3], so the state follows backwards from the word's bits 0 to 30.
  // Bit 31 must equal bit 0 ^ bit 3, which the caller picks through the marker number.
  function automatic logic [30:0] state_for(input logic [31:0] word);
    logic x [63];
    logic [30:0] state;
    for (int i = 0; i < 32; i++) begin
      x[31 + i] = word[i];
    end
    for (int i = 30; i >= 0; i--) begin
      x[i] = x[i + 31] ^ x[i + 3];
    end
    for (int i = 0; i <= 30; i++) begin
      state[30 - i] = x[i];
    end
    return state;
  endfunction

  int aligns = 0;

  always @(posedge core_clk) begin
    if (txf_we && u_dist.running && !all_lanes(txf_wdata, ALIGN_CODE)) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (txf_wdata[32 * lane +: 32] == marker_word(ALIGN_CODE, 5'd0) && frame == FRAME_NONE) begin
          aligns++;
        end
      end
    end
  end

  logic [23:0] align_codes [4] = '{START_CODE, TRAIN_CODE, FEEDBACK_CODE, ALIGN_CODE};

  initial begin
    int seed;
    int beats_seen;
    int fillers;
    int underflows_before;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Both resets held past four cycles of the slower clock
    repeat (12) @(negedge core_clk);
    core_rst = 1'b0;
    tx_rst_n = 1'b1;
    repeat (200) @(negedge core_clk);

    // No control output is unknown after reset
    if ($isunknown({pkt_valid, pkt_ready, trn_ready, exp_desc_req, exp_body_req, exp_busy, desc_head,
                    body_free, txf_we, txf_wr_phase, txf_wr_gray, dist_drained, tx_packet_done,
                    txf_re, txf_rd_phase, txf_rd_gray, cfg_echo, underflow_gray})) begin
      fail("control output unknown after reset");
    end

    // Idle lanes
    measure(200, beats_seen, fillers);
    if (fillers != 0 || underflows != 0) begin
      fail($sformatf("idle lanes: %0d fillers, %0d underflows", fillers, underflows));
    end
    $display("idle lanes: no fillers");

    // An idle word that would be a marker goes out as ALIGN: lane N is loaded with a state whose
    // next idle is a marker of the Nth code, at a moment with no beat in the write stage
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] target;
      logic [30:0] state;
      target = marker_word(align_codes[lane], 5'd0);
      target[0] = target[31] ^ target[3];
      state = state_for(target);
      if (scramble_word(state, 32'd0) != target) begin
        fail("state_for gives the wrong state");
      end
      state = state_for(target);
      @(negedge core_clk);
      while (u_dist.write_valid || !u_dist.make_idle) begin
        @(negedge core_clk);
      end
      u_dist.scrambler[lane] = state;
      model[lane] = state;
      repeat (20) @(negedge core_clk);
    end
    if (aligns != 4) begin
      fail($sformatf("%0d ALIGN words written for 4 marker-like idles", aligns));
    end
    $display("align: %0d ALIGN words", aligns);

    // Random traffic
    for (int n = 0; n < 40; n++) begin
      add_template(1 + $urandom % 200, $urandom % 2);
      repeat ($urandom % 60) @(negedge core_clk);
    end
    wait_drained();
    $display("random traffic: %0d packets written", packets_written);

    // Backlog: one packet beat per tx_clk cycle
    fork
      begin
        for (int n = 0; n < 400; n++) begin
          add_template(1 + $urandom % 160, 0);
        end
      end
      begin
        repeat (600) @(negedge core_clk);
        measure(1500, beats_seen, fillers);
      end
    join
    if (beats_seen != 1500 || underflows != 0) begin
      fail($sformatf("backlog: %0d packet beats in 1500 tx cycles, %0d underflows", beats_seen, underflows));
    end
    $display("backlog: %0d packet beats in 1500 tx cycles (%.3f per core cycle)", beats_seen,
             real'(beats_seen) * CORE_PERIOD / (1500.0 * TX_PERIOD));
    wait_drained();

    // Lane enables
    set_lanes(4'b0101);
    for (int n = 0; n < 20; n++) begin
      add_template(1 + $urandom % 100, 0);
    end
    wait_drained();
    set_lanes(4'b1111);
    $display("lane enables: done");

    // Transmit resets in mid-traffic
    for (int n = 0; n < 6; n++) begin
      fork
        begin
          for (int m = 0; m < 15; m++) begin
            add_template(1 + $urandom % 300, $urandom % 2);
          end
        end
        begin
          repeat (100 + $urandom % 400) @(negedge core_clk);
          repeat ($urandom % int'(CORE_PERIOD)) #1;
          tx_rst_n = 1'b0;
          repeat (4 * TX_PERIOD + $urandom % (8 * TX_PERIOD)) #1;
          tx_rst_n = 1'b1;
        end
      join
      wait_drained();
    end
    repeat (200) @(negedge core_clk);
    if (underflows != 0) begin
      fail($sformatf("%0d underflows counted around transmit resets", underflows));
    end
    $display("transmit resets: %0d packets written", packets_written);

    // Underflow count saturates at 255
    // From revision 3 the FIFO never runs dry at any level, so there the write side is stopped
    // with core_clk. It stops while the reads are held and the write side waits at the level with
    // no write in flight, and the count is read once the clock runs again.
    if (REVISION >= 3) begin
      tx_stop = 1'b1;
      repeat (200) @(negedge core_clk);
      core_stop = 1'b1;
      tx_stop = 1'b0;
      #(400 * TX_PERIOD);
      core_stop = 1'b0;
      repeat (100) @(negedge core_clk);
    end else begin
      cfg_idle_level = 6'd0;
      repeat (800) @(negedge core_clk);
    end
    if (gray_to_binary(underflow_gray) != 8'd255) begin
      fail($sformatf("underflow count %0d after a long underflow", gray_to_binary(underflow_gray)));
    end
    cfg_idle_level = 6'd16;
    repeat (100) @(negedge core_clk);
    $display("underflow: count %0d", gray_to_binary(underflow_gray));
    tx_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    tx_rst_n = 1'b1;
    repeat (200) @(negedge core_clk);

    // Training frames back to back, fill held to eight
    foreach (lengths[i]) begin
      train_length = lengths[i];
      cfg_train_mode = 1'b1;
      repeat (50) @(negedge core_clk);
      trainer_on = 1'b1;
      repeat (100) @(negedge core_clk);
      underflows_before = underflows;
      measure(1000, beats_seen, fillers);
      if (fillers != 0 || underflows != underflows_before) begin
        fail($sformatf("training length %0d: %0d fillers", train_length, fillers));
      end

      // With the reads held, the fill runs up to the cap
      cap_seen = 0;
      tx_stop = 1'b1;
      repeat (60) @(negedge core_clk);
      tx_stop = 1'b0;
      if (cap_seen != 8) begin
        fail($sformatf("training length %0d: fill reached %0d with the reads held", train_length, cap_seen));
      end
      repeat (40) @(negedge core_clk);
      trainer_on = 1'b0;
      while (trn_valid) begin
        @(negedge core_clk);
      end
      cfg_train_mode = 1'b0;
      repeat (100) @(negedge core_clk);
      if (train_beats.size() != 0 || frame != FRAME_NONE) begin
        fail($sformatf("training length %0d: %0d words not written", train_length, train_beats.size()));
      end
      $display("training length %0d: no fillers", train_length);
    end

    // Training entered during traffic and left by clearing TRAIN_MODE in mid-frame
    train_length = 40;
    fork
      begin
        for (int n = 0; n < 60; n++) begin
          add_template(1 + $urandom % 200, 0);
          repeat ($urandom % 20) @(negedge core_clk);
        end
      end
      begin
        repeat (300) @(negedge core_clk);
        cfg_train_mode = 1'b1;
        trainer_on = 1'b1;
        repeat (400 + $urandom % 100) @(negedge core_clk);
        train_cut = 1'b1;
        trainer_on = 1'b0;
        trainer_abort = 1'b1;
        cfg_train_mode = 1'b0;
        @(negedge core_clk);
        trainer_abort = 1'b0;
      end
    join
    wait_drained();
    if (train_beats.size() != 0) begin
      fail($sformatf("%0d training words not written after the cut", train_beats.size()));
    end
    if (train_cut) begin
      $display("mixed: %0d packets written, training frame ended whole", packets_written);
    end else begin
      $display("mixed: %0d packets written, training frame cut", packets_written);
    end
    train_cut = 1'b0;

    repeat (100) @(negedge core_clk);
    if (packet_done_pulses != packets_written) begin
      fail($sformatf("%0d tx_packet_done pulses for %0d packets written", packet_done_pulses,
                     packets_written));
    end
    if (errors == 0) begin
      $display("tx_path_tb: %0d packets", packets_written);
      $display("tx_path_tb PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
