// Unit testbench of the trainer
`timescale 1ns / 1ps

module trainer_tb;

  // Start configuration
  logic [7:0]   cfg_train_base = 8'h00;
  logic [7:0]   cfg_train_len_m1 = 8'h0F;
  logic [15:0]  cfg_fb_timeout = 16'h1000;
  logic [3:0]   cfg_max_timeouts = 4'h4;
  logic [7:0]   cfg_eq_init = 8'h00;
  logic [7:0]   cfg_eq_max = 8'h3F;

  `include "trainer_ports.svh"

  always #0.5 clk = ~clk;

  int failures = 0;
  int checks = 0;
  int cycle = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Pattern memory, read latency 3
  logic [127:0] pattern [256];
  logic [2:0]   read_pipe = '0;
  logic [7:0]   addr_pipe [3];

  always @(posedge clk) begin
    read_pipe    <= {read_pipe[1:0], trn_pat_req};
    addr_pipe[0] <= trn_pat_addr;
    addr_pipe[1] <= addr_pipe[0];
    addr_pipe[2] <= addr_pipe[1];
    if (read_pipe[1]) begin
      pat_rdata <= pattern[addr_pipe[1]];
    end
  end

  // Distributor: 0 random, 1 always ready, 2 never ready
  int ready_mode = 0;

  always @(posedge clk) begin
    case (ready_mode)
      1:       trn_ready <= 1'b1;
      2:       trn_ready <= 1'b0;
      default: trn_ready <= ($urandom_range(0, 1) == 1);
    endcase
  end

  // The trainer sees TRAIN_MODE a cycle late
  logic mode_seen = 1'b0;

  always @(posedge clk) begin
    mode_seen <= cfg_train_mode;
  end

  // Reference of the settings in force and of the frames on their way out
  logic [7:0] model_eq [4];
  logic [4:0] model_number = 5'd0;
  int         model_word = -1;
  int         frames_seen = 0;
  int         run_frames = 0;
  bit         check_gaps = 1'b0;
  bit         after_adapt = 1'b0;
  bit         adapted_last_cycle;

  assign adapted_last_cycle = after_adapt;
  int         adapted_words = 0;
  int         bubbles = 0;
  int         gaps = 0;
  logic [7:0] frame_base;
  logic [7:0] frame_len_m1;

  task automatic score_output();
    if (!rst) begin
      if (trn_valid && trn_ready) begin
        if (trn_marker) begin
          check(model_word == -1, "marker inside a frame");
          for (int lane = 0; lane < 4; lane++) begin
            check(trn_data[32*lane +: 32] == {24'h5C7A2D, 3'b000, model_number},
                  $sformatf("marker word lane %0d %h number %0d", lane, trn_data[32*lane +: 32],
                            model_number));
          end
          check(!trn_last, "last flag on a marker");
          model_number = model_number + 5'd1;
          model_word = 0;
          frame_base = cfg_train_base;
          frame_len_m1 = cfg_train_len_m1;
        end else begin
          check(model_word >= 0, "pattern word outside a frame");
          for (int lane = 0; lane < 4; lane++) begin
            check(trn_data[32*lane +: 32] ==
                  {model_eq[lane], pattern[8'(frame_base + 8'(model_word))][32*lane +: 24]},
                  $sformatf("word %0d lane %0d: %h", model_word, lane, trn_data[32*lane +: 32]));
          end
          check(trn_last == (model_word == int'(frame_len_m1)), "last flag misplaced");
          if (adapted_last_cycle) begin
            adapted_words++;
          end
          if (trn_last) begin
            model_word = -1;
            frames_seen++;
            run_frames++;
          end else begin
            model_word++;
          end
        end
      end else if (!trn_valid && mode_seen) begin
        if (model_word >= 0) begin
          bubbles++;
        end else if (check_gaps && run_frames > 0 && train_state == 3'd1) begin
          gaps++;
        end
      end
      // Clearing TRAIN_MODE cuts the frame; a marker taken in that cycle still counts
      if (!mode_seen) begin
        model_word = -1;
      end
    end
  endtask

  // Feedback as the trainer must apply it
  function automatic logic [7:0] stepped(input logic [7:0] value, input logic [1:0] request);
    case (request)
      2'd1: return (value >= cfg_eq_max) ? cfg_eq_max : value + 8'd1;
      2'd2: return (value == 8'd0) ? 8'd0 : ((value > cfg_eq_max) ? cfg_eq_max : value - 8'd1);
      default: return value;
    endcase
  endfunction

  logic [1:0] fb_request [4];
  logic [7:0] fb_seen [4];

  // A frame is compared and stepped in the cycle it arrives and applied in the next, unless
  // TRAIN_MODE, STOP or START comes first
  bit         model_held = 1'b0;
  logic [7:0] model_held_eq [4];

  task automatic update_model();
    bit apply;
    after_adapt = 1'b0;
    apply = model_held;
    model_held = 1'b0;
    if (rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        model_eq[lane] = 8'd0;
      end
    end else if (mode_seen && !train_stop && train_start) begin
      for (int lane = 0; lane < 4; lane++) begin
        model_eq[lane] = cfg_eq_init;
      end
    end else if (mode_seen && !train_stop) begin
      if (fb_valid && train_state == 3'd1) begin
        bit current;
        current = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          if (fb_seen[lane] != model_eq[lane]) begin
            current = 1'b0;
          end
        end
        if (current) begin
          for (int lane = 0; lane < 4; lane++) begin
            model_held_eq[lane] = stepped(model_eq[lane], fb_request[lane]);
          end
          model_held = 1'b1;
        end
      end
      if (apply) begin
        for (int lane = 0; lane < 4; lane++) begin
          model_eq[lane] = model_held_eq[lane];
        end
        after_adapt = 1'b1;
      end
    end
  endtask

  // Words taken are checked against the settings in force before this cycle's feedback

  always @(posedge clk) begin
    score_output();
    update_model();
    capture_record();
    cycle++;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fb_request[lane] = fb_words[32*lane +: 2];
      fb_seen[lane]    = fb_words[32*lane+8 +: 8];
    end
  end

  // Records
  logic [63:0] records [$];
  int          record_cycles [$];

  task automatic capture_record();
    if (trn_rec_valid && !rst) begin
      records.push_back(trn_rec_data);
      record_cycles.push_back(cycle);
    end
  endtask

  function automatic logic [31:0] packed_eq();
    return {model_eq[3], model_eq[2], model_eq[1], model_eq[0]};
  endfunction

  int record_cycle;

  task automatic clear_records();
    records.delete();
    record_cycles.delete();
  endtask

  // Waits a few cycles for exactly one record; its cycle goes to record_cycle
  task automatic expect_record(input logic [3:0] event_code, input logic [3:0] timeouts,
                               input string what);
    logic [63:0] expected;
    for (int n = 0; n < 4 && records.size() == 0; n++) begin
      @(posedge clk);
      #0.1;
    end
    expected = {4'h4, event_code, 4'h0, timeouts, 16'h0000, packed_eq()};
    check(records.size() == 1, $sformatf("%s: %0d records", what, records.size()));
    if (records.size() > 0) begin
      check(records[0] == expected, $sformatf("%s: record %h, expected %h", what, records[0],
                                              expected));
      record_cycle = record_cycles[0];
    end
    clear_records();
  endtask

  // Stimulus
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic pulse_start();
    train_start = 1'b1;
    cycles(1);
    train_start = 1'b0;
  endtask

  task automatic pulse_stop();
    train_stop = 1'b1;
    cycles(1);
    train_stop = 1'b0;
  endtask

  function automatic logic [127:0] feedback(input logic [1:0] r0, input logic [1:0] r1,
                                            input logic [1:0] r2, input logic [1:0] r3,
                                            input logic [31:0] seen);
    logic [1:0] request [4];
    logic [127:0] words;
    request = '{r0, r1, r2, r3};
    for (int lane = 0; lane < 4; lane++) begin
      words[32*lane +: 32] = {8'hFB, 8'h00, seen[8*lane +: 8], 6'd0, request[lane]};
    end
    return words;
  endfunction

  task automatic send_feedback(input logic [127:0] words);
    fb_words = words;
    fb_valid = 1'b1;
    cycles(1);
    fb_valid = 1'b0;
  endtask

  task automatic wait_frame_boundary();
    while (model_word != -1) begin
      cycles(1);
    end
  endtask

  localparam logic [3:0] EV_STARTED = 4'd1;
  localparam logic [3:0] EV_DONE    = 4'd2;
  localparam logic [3:0] EV_TIMEOUT = 4'd3;
  localparam logic [3:0] EV_FAILED  = 4'd4;
  localparam logic [3:0] EV_STOPPED = 4'd5;

  initial begin
    for (int a = 0; a < 256; a++) begin
      pattern[a] = {$urandom, $urandom, $urandom, $urandom};
    end
    cycles(5);
    rst = 1'b0;
    cycles(2);

    // START is ignored while TRAIN_MODE is 0
    pulse_start();
    cycles(3);
    check(train_state == 3'd0 && records.size() == 0, "START taken with TRAIN_MODE 0");

    // Frames with a random distributor
    cfg_train_mode = 1'b1;
    cfg_train_base = 8'hFA;
    cfg_train_len_m1 = 8'd9;
    cfg_eq_init = 8'd5;
    cycles(1);
    pulse_start();
    cycles(1);
    expect_record(EV_STARTED, 4'd0, "started");
    check(train_state == 3'd1 && eq_state == 32'h05050505, "state after START");
    cycles(300);
    check(frames_seen >= 10, $sformatf("only %0d frames with a random distributor", frames_seen));
    check(bubbles == 0, $sformatf("%0d bubbles inside frames", bubbles));

    // Back to back with the distributor always ready
    ready_mode = 1;
    cycles(20);
    check_gaps = 1'b1;
    gaps = 0;
    cycles(200);
    check(gaps == 0 && bubbles == 0, $sformatf("%0d gaps and %0d bubbles at full rate", gaps, bubbles));
    check_gaps = 1'b0;

    // Refused for a while, then taken every cycle, with one-word frames
    pulse_stop();
    expect_record(EV_STOPPED, 4'd0, "stopped before short frames");
    wait_frame_boundary();
    cycles(30);
    cfg_train_len_m1 = 8'd0;
    pulse_start();
    expect_record(EV_STARTED, 4'd0, "started for short frames");
    for (int round = 0; round < 20; round++) begin
      ready_mode = 2;
      cycles($urandom_range(6, 14));
      ready_mode = 1;
      cycles($urandom_range(1, 12));
    end
    check(bubbles == 0, $sformatf("%0d bubbles after stalls", bubbles));

    // BASE and LENGTH are taken as each frame is fetched, so change them between runs
    pulse_stop();
    expect_record(EV_STOPPED, 4'd0, "stopped after short frames");
    wait_frame_boundary();
    cycles(30);
    cfg_train_len_m1 = 8'd9;
    ready_mode = 0;
    pulse_start();
    expect_record(EV_STARTED, 4'd0, "started for feedback");

    // Feedback, each request in force from the second cycle
    clear_records();
    for (int n = 0; n < 200; n++) begin
      logic [1:0] r [4];
      for (int lane = 0; lane < 4; lane++) begin
        r[lane] = 2'($urandom_range(0, 2));
      end
      cycles($urandom_range(3, 20));
      send_feedback(feedback(r[0], r[1], r[2], r[3], packed_eq()));
    end
    cycles(5);
    check(records.size() == 0, "records from ordinary feedback");
    check(adapted_words > 20, $sformatf("%0d words taken in the cycle after an applied frame", adapted_words));
    check(train_fb_count == 16'd200, $sformatf("feedback count %0d", train_fb_count));
    check(eq_state == packed_eq(), "EQ_STATE");

    // Limits at EQ_MAX and zero
    cfg_eq_max = 8'd6;
    cycles(1);
    for (int n = 0; n < 8; n++) begin
      send_feedback(feedback(2'd1, 2'd2, 2'd1, 2'd0, packed_eq()));
      cycles(3);
    end
    check(eq_state[7:0] == 8'd6 && eq_state[15:8] == 8'd0, $sformatf("clamped settings %h", eq_state));
    cfg_eq_max = 8'd3;
    cycles(1);
    send_feedback(feedback(2'd2, 2'd2, 2'd1, 2'd0, packed_eq()));
    cycles(2);
    check(eq_state[7:0] == 8'd3 && eq_state[23:16] == 8'd3, $sformatf("above EQ_MAX %h", eq_state));
    cfg_eq_max = 8'h3F;

    // A request made for other settings is stale and is ignored
    begin
      logic [31:0] held;
      logic [15:0] count;
      held = eq_state;
      count = train_fb_count;
      send_feedback(feedback(2'd1, 2'd1, 2'd1, 2'd1, held ^ 32'h00000100));
      cycles(3);
      check(eq_state == held && train_fb_count == count, "stale feedback applied");
    end

    // Done at a frame boundary, then feedback after the run is ignored
    ready_mode = 1;
    send_feedback(feedback(2'd3, 2'd3, 2'd3, 2'd3, packed_eq()));
    cycles(1);
    expect_record(EV_DONE, 4'd0, "done");
    check(train_state == 3'd2, "state after done");
    cycles(40);
    check(!trn_valid && model_word == -1, "frames after done");
    begin
      logic [31:0] held;
      held = eq_state;
      send_feedback(feedback(2'd1, 2'd1, 2'd1, 2'd1, held));
      cycles(3);
      check(eq_state == held && records.size() == 0, "feedback after done");
    end

    // STOP lets the frame on its way end whole and sends no further frame
    ready_mode = 0;
    pulse_start();
    expect_record(EV_STARTED, 4'd0, "restart from done");
    cycles(37);
    pulse_stop();
    expect_record(EV_STOPPED, 4'd0, "stopped");
    begin
      int frames_before;
      frames_before = frames_seen;
      cycles(80);
      check(frames_seen <= frames_before + 2 && model_word == -1 && !trn_valid,
            "playing went on after STOP");
    end

    // STOP wins over START in the same cycle
    pulse_start();
    expect_record(EV_STARTED, 4'd0, "started before STOP with START");
    cycles(10);
    train_start = 1'b1;
    train_stop = 1'b1;
    cycles(1);
    train_start = 1'b0;
    train_stop = 1'b0;
    expect_record(EV_STOPPED, 4'd0, "STOP with START");
    check(train_state == 3'd0, "state after STOP with START");
    cycles(60);

    // Timeouts every FEEDBACK_TIMEOUT cycles, failed at MAX_TIMEOUTS
    cfg_fb_timeout = 16'd40;
    cfg_max_timeouts = 4'd3;
    begin
      int last;
      pulse_start();
      expect_record(EV_STARTED, 4'd0, "started for timeouts");
      last = record_cycle;
      cycles(36);
      check(records.size() == 0, "timeout came early");
      expect_record(EV_TIMEOUT, 4'd1, "first timeout");
      check(record_cycle - last == 40, $sformatf("first timeout after %0d cycles", record_cycle - last));
      last = record_cycle;
      cycles(36);
      expect_record(EV_TIMEOUT, 4'd2, "second timeout");
      check(record_cycle - last == 40, $sformatf("second timeout after %0d cycles", record_cycle - last));
      cycles(10);
      send_feedback(feedback(2'd0, 2'd0, 2'd0, 2'd0, packed_eq()));
      last = cycle + 1;
      cycles(1);
      check(train_timeouts == 4'd0, "feedback left the timeout count");
      cycles(37);
      expect_record(EV_TIMEOUT, 4'd1, "timeout after feedback");
      check(record_cycle - last == 40, $sformatf("timeout %0d cycles after feedback", record_cycle - last));
      cycles(36);
      expect_record(EV_TIMEOUT, 4'd2, "second timeout after feedback");
      cycles(36);
      expect_record(EV_FAILED, 4'd3, "failed");
    end
    check(train_state == 3'd3, "state after failed");
    cycles(60);
    check(!trn_valid, "frames after failed");

    // MAX_TIMEOUTS of 0 counts as 1
    cfg_max_timeouts = 4'd0;
    pulse_start();
    expect_record(EV_STARTED, 4'd0, "started for MAX_TIMEOUTS 0");
    cycles(36);
    expect_record(EV_FAILED, 4'd1, "failed at MAX_TIMEOUTS 0");
    cfg_fb_timeout = 16'h1000;
    cycles(60);

    // Clearing TRAIN_MODE cuts the frame at once; numbering goes on from the last marker
    // taken, also one taken in the cycle of the flush
    pulse_start();
    expect_record(EV_STARTED, 4'd0, "started before TRAIN_MODE clear");
    ready_mode = 1;
    cycles(50);
    cfg_train_mode = 1'b0;
    cycles(2);
    expect_record(EV_STOPPED, 4'd0, "stopped by TRAIN_MODE");
    check(!trn_valid, "frame not cut");
    for (int round = 0; round < 60; round++) begin
      cfg_train_mode = 1'b1;
      cycles(2);
      pulse_start();
      ready_mode = round % 3;
      cycles($urandom_range(10, 40));
      cfg_train_mode = 1'b0;
      cycles(3);
      check(!trn_valid, "frame not cut");
    end
    cfg_train_mode = 1'b1;
    ready_mode = 1;
    cycles(2);
    pulse_start();
    cycles(3);
    clear_records();
    cycles(60);
    check(frames_seen > 0 && bubbles == 0, "numbering after TRAIN_MODE clear");

    // START while playing starts again from EQ_INIT
    send_feedback(feedback(2'd1, 2'd1, 2'd1, 2'd1, packed_eq()));
    cycles(3);
    cfg_eq_init = 8'd9;
    pulse_start();
    expect_record(EV_STARTED, 4'd0, "restart while playing");
    check(eq_state == 32'h09090909 && train_fb_count == 16'd0, "restart state");
    cycles(50);
    check(bubbles == 0, "bubbles after restart");

    $display("trainer_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "trainer_tb failed");
    end
    $display("trainer_tb PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "trainer_tb watchdog");
  end

endmodule
