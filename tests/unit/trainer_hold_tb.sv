// Trainer testbench for the event order around a feedback frame
`timescale 1ns / 1ps

module trainer_hold_tb;

  // Start configuration
  logic [7:0]   cfg_train_base = 8'h10;
  logic [7:0]   cfg_train_len_m1 = 8'd5;
  logic [15:0]  cfg_fb_timeout = 16'd1000;
  logic [3:0]   cfg_max_timeouts = 4'd4;
  logic [7:0]   cfg_eq_init = 8'd0;
  logic [7:0]   cfg_eq_max = 8'd63;

  `include "trainer_ports.svh"

  always #0.5 clk = !clk;

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Pattern memory, read data three cycles after the request
  logic [127:0] pattern [256];
  logic [2:0]   read_pipe = '0;
  logic [7:0]   read_address [2];

  always @(posedge clk) begin
    read_pipe <= {read_pipe[1:0], trn_pat_req};
    read_address[0] <= trn_pat_addr;
    read_address[1] <= read_address[0];
    if (read_pipe[1]) begin
      pat_rdata <= pattern[read_address[1]];
    end
  end

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PLAYING = 2'd1;
  localparam logic [1:0] DONE    = 2'd2;
  localparam logic [1:0] FAILED  = 2'd3;

  // Reference of the interface document's event order
  // A frame is applied in the cycle it arrives, or with the planned hold in the next cycle. With the
  // hold a clear of TRAIN_MODE, STOP or START in either cycle wins over the frame, and the timer
  // cannot expire in either cycle. Whether a held frame that is stale also stops the timer is left
  // open, so both readings run.
  class trainer_model;
    bit          hold;
    bit          stale_holds_timer;
    string       name;
    bit          live;
    string       first_miss;

    bit          mode;
    logic [1:0]  run;
    logic [7:0]  eq [4];
    logic [3:0]  timeouts;
    logic [15:0] fb_count;
    bit          fb_taken;
    logic [15:0] timer;
    bit          held;
    bit          held_current;
    bit          held_done;
    logic [7:0]  held_eq [4];
    bit          record_valid;
    logic [63:0] record;

    function new(input bit hold, input bit stale_holds_timer);
      this.hold = hold;
      this.stale_holds_timer = stale_holds_timer;
      if (!hold) begin
        name = "frame applied as it arrives";
      end else begin
        name = stale_holds_timer ? "frame held a cycle, any held frame stopping the timer"
                                 : "frame held a cycle, a stale one not stopping the timer";
      end
      live = 1'b1;
      clear();
    endfunction

    function void clear();
      mode = 1'b0;
      run = IDLE;
      timeouts = '0;
      fb_count = '0;
      fb_taken = 1'b0;
      timer = '0;
      held = 1'b0;
      record_valid = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        eq[lane] = '0;
      end
    endfunction

    function logic [7:0] stepped(input logic [7:0] value, input logic [1:0] request, input logic [7:0] limit);
      case (request)
        2'd1: return (value >= limit) ? limit : value + 8'd1;
        2'd2: return (value == 8'd0) ? 8'd0 : ((value > limit) ? limit : value - 8'd1);
        default: return value;
      endcase
    endfunction

    function void step(input bit reset, input bit mode_in, input bit start, input bit stop, input bit frame,
                       input logic [127:0] words, input logic [15:0] timeout, input logic [3:0] max_timeouts,
                       input logic [7:0] eq_init, input logic [7:0] eq_max);
      bit         cleared;
      bit         playing;
      bit         quiet;
      bit         stop_event;
      bit         start_event;
      bit         fb_event;
      bit         timeout_event;
      bit         arriving_current;
      bit         arriving_done;
      logic [7:0] arriving_eq [4];
      bit         frame_valid;
      bit         frame_current;
      bit         frame_done;
      logic [7:0] frame_eq [4];
      bit         timer_stopped;
      logic [3:0] limit;
      logic [3:0] next_timeouts;
      logic [1:0] next_run;
      logic [3:0] event_code;
      logic [7:0] next_eq [4];

      if (reset) begin
        clear();
        return;
      end
      cleared = !mode;
      playing = run == PLAYING;
      quiet = !cleared && !stop && !start;
      stop_event = (cleared || stop) && playing;
      start_event = !cleared && !stop && start;

      arriving_current = 1'b1;
      arriving_done = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        arriving_current &= words[32 * lane + 8 +: 8] == eq[lane];
        arriving_done &= words[32 * lane +: 2] == 2'd3;
        arriving_eq[lane] = stepped(eq[lane], words[32 * lane +: 2], eq_max);
      end
      if (hold) begin
        frame_valid = held;
        frame_current = held_current;
        frame_done = held_done;
        frame_eq = held_eq;
        timer_stopped = frame || (held && (stale_holds_timer || held_current));
      end else begin
        frame_valid = frame;
        frame_current = arriving_current;
        frame_done = arriving_done;
        frame_eq = arriving_eq;
        timer_stopped = frame;
      end
      fb_event = quiet && playing && frame_valid && frame_current;
      timeout_event = quiet && playing && !timer_stopped && timer <= 16'd1;

      limit = (max_timeouts == 4'd0) ? 4'd1 : max_timeouts;
      next_run = run;
      next_timeouts = timeouts;
      event_code = 4'd0;
      if (stop_event) begin
        next_run = IDLE;
        event_code = 4'd5;
      end else if (start_event) begin
        next_run = PLAYING;
        next_timeouts = 4'd0;
        event_code = 4'd1;
      end else if (fb_event) begin
        next_timeouts = 4'd0;
        if (frame_done) begin
          next_run = DONE;
          event_code = 4'd2;
        end
      end else if (timeout_event) begin
        next_timeouts = timeouts + 4'd1;
        if (next_timeouts >= limit) begin
          next_run = FAILED;
          event_code = 4'd4;
        end else begin
          event_code = 4'd3;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        next_eq[lane] = start_event ? eq_init : (fb_event ? frame_eq[lane] : eq[lane]);
      end

      record_valid = event_code != 4'd0;
      record = {4'h4, event_code, 4'h0, next_timeouts, 16'h0000, next_eq[3], next_eq[2], next_eq[1], next_eq[0]};
      fb_count = start_event ? 16'd0 : fb_count + 16'(fb_taken);
      fb_taken = fb_event;
      if (start_event || fb_event || timeout_event || !playing) begin
        timer = timeout;
      end else if (timer != 16'd0) begin
        timer--;
      end
      held = frame && quiet && playing;
      held_current = arriving_current;
      held_done = arriving_done;
      held_eq = arriving_eq;
      run = next_run;
      timeouts = next_timeouts;
      eq = next_eq;
      mode = mode_in;
    endfunction

    function logic [31:0] settings();
      return {eq[3], eq[2], eq[1], eq[0]};
    endfunction

    function void compare(input string context_name);
      string miss;
      miss = "";
      if (train_state !== {1'b0, run}) begin
        miss = $sformatf("state %0d, expected %0d", train_state, run);
      end else if (eq_state !== settings()) begin
        miss = $sformatf("EQ_STATE %h, expected %h", eq_state, settings());
      end else if (train_timeouts !== timeouts) begin
        miss = $sformatf("%0d timeouts, expected %0d", train_timeouts, timeouts);
      end else if (train_fb_count !== fb_count) begin
        miss = $sformatf("%0d frames taken, expected %0d", train_fb_count, fb_count);
      end else if (trn_rec_valid !== record_valid) begin
        miss = $sformatf("trn_rec_valid %b, expected %b (%h)", trn_rec_valid, record_valid, record);
      end else if (record_valid && trn_rec_data !== record) begin
        miss = $sformatf("record %h, expected %h", trn_rec_data, record);
      end else if (trn_valid && !trn_marker) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (trn_data[32 * lane + 24 +: 8] !== eq[lane]) begin
            miss = $sformatf("lane %0d word %h, expected setting %h", lane, trn_data[32 * lane +: 32], eq[lane]);
          end
        end
      end
      if (live && miss != "") begin
        live = 1'b0;
        first_miss = $sformatf("cycle %0d, %s: %s", cycle, context_name, miss);
      end
    endfunction
  endclass

  trainer_model models [3];

  function automatic bit any_live();
    foreach (models[m]) begin
      if (models[m].live) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    foreach (models[m]) begin
      models[m].step(rst, cfg_train_mode, train_start, train_stop, fb_valid, fb_words, cfg_fb_timeout,
                     cfg_max_timeouts, cfg_eq_init, cfg_eq_max);
    end
    cycle++;
  end

  // Checks between edges, and the marker words of the lanes
  string context_name = "reset";
  bit    reported = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      foreach (models[m]) begin
        models[m].compare(context_name);
      end
      if (!any_live() && !reported) begin
        foreach (models[m]) begin
          fail($sformatf("%s: %s", models[m].name, models[m].first_miss));
        end
        reported = 1'b1;
      end
      if (trn_valid && trn_marker) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (trn_data[32 * lane +: 32] !== {24'h5C7A2D, 3'b000, trn_data[4:0]}) begin
            fail($sformatf("marker word %h on lane %0d", trn_data[32 * lane +: 32], lane));
          end
        end
      end
    end
  end

  // The distributor takes words at random or every cycle
  int ready_percent = 100;

  always @(negedge clk) begin
    trn_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // A model that still follows the trainer supplies the settings a frame must quote
  function automatic trainer_model guide();
    foreach (models[m]) begin
      if (models[m].live) begin
        return models[m];
      end
    end
    return models[0];
  endfunction

  typedef enum int {EVENT_START, EVENT_STOP, EVENT_CLEAR, EVENT_EXPIRY} event_t;
  typedef enum int {FRAME_STEPS, FRAME_DONE, FRAME_STALE} frame_kind_t;

  function automatic logic [127:0] feedback_words(input frame_kind_t kind, input logic [31:0] seen);
    logic [1:0]   request [4];
    logic [127:0] words;
    int           stale_lane;
    request = '{2'd1, 2'd2, 2'd0, 2'($urandom_range(0, 2))};
    request.shuffle();
    stale_lane = $urandom_range(0, 3);
    for (int lane = 0; lane < 4; lane++) begin
      if (kind == FRAME_DONE) begin
        request[lane] = 2'd3;
      end
      if (kind == FRAME_STALE && lane == stale_lane) begin
        seen[8 * lane +: 8] = seen[8 * lane +: 8] + 8'd1;
      end
      words[32 * lane +: 32] = {8'hFB, 8'h00, seen[8 * lane +: 8], 6'd0, request[lane]};
    end
    return words;
  endfunction

  // Settings at the limits: from zero, at EQ_MAX, above EQ_MAX, and between
  task automatic set_limits(input int setup);
    case (setup)
      0: begin
        cfg_eq_init = 8'd0;
        cfg_eq_max = 8'd63;
      end
      1: begin
        cfg_eq_init = 8'd40;
        cfg_eq_max = 8'd40;
      end
      2: begin
        cfg_eq_init = 8'd50;
        cfg_eq_max = 8'd40;
      end
      default: begin
        cfg_eq_init = 8'($urandom_range(1, 62));
        cfg_eq_max = 8'd63;
      end
    endcase
  endtask

  // One point of the sweep. START opens the run at step 0 and the frame arrives at step arrival.
  // The event comes offset steps from the frame: START and STOP are pulses, TRAIN_MODE is cleared
  // at the port a step before the trainer acts on it, and the timer is set to expire at the offset.
  task automatic sweep_point(input event_t kind, input int offset, input frame_kind_t frame_kind,
                             input int setup, input bit fail_at_once);
    int    arrival;
    int    event_step;
    string limit_name;
    limit_name = "";
    if (fail_at_once) begin
      limit_name = ", MAX_TIMEOUTS 1";
    end
    context_name = $sformatf("%s at offset %0d, %s frame, limits %0d%s", kind.name(), offset, frame_kind.name(),
                             setup, limit_name);
    set_limits(setup);
    cfg_max_timeouts = fail_at_once ? 4'd1 : 4'd4;
    if (kind == EVENT_EXPIRY) begin
      cfg_fb_timeout = 16'd12;
      arrival = 12 - offset;
      event_step = -1;
    end else begin
      cfg_fb_timeout = 16'd1000;
      arrival = 10;
      event_step = arrival + offset - int'(kind == EVENT_CLEAR);
    end
    if (!cfg_train_mode) begin
      cfg_train_mode = 1'b1;
      repeat (2) @(negedge clk);
    end

    for (int step = 0; step < arrival + 16; step++) begin
      train_start = step == 0 || (kind == EVENT_START && step == event_step);
      train_stop = kind == EVENT_STOP && step == event_step;
      if (kind == EVENT_CLEAR && step == event_step) begin
        cfg_train_mode = 1'b0;
      end
      fb_valid = step == arrival;
      if (step == arrival) begin
        fb_words = feedback_words(frame_kind, guide().settings());
      end
      @(negedge clk);
    end
    train_start = 1'b0;
    train_stop = 1'b0;
    fb_valid = 1'b0;
  endtask

  // Random commands, frames at least three cycles apart, and timers about to expire
  task automatic random_traffic(input int cycles);
    int          since_frame;
    frame_kind_t frame_kind;
    since_frame = 3;
    context_name = "random traffic";
    cfg_fb_timeout = 16'd20;
    cfg_max_timeouts = 4'd3;
    for (int i = 0; i < cycles; i++) begin
      train_start = $urandom_range(0, 59) == 0;
      train_stop = $urandom_range(0, 79) == 0;
      if ($urandom_range(0, 149) == 0) begin
        cfg_train_mode = !cfg_train_mode;
      end
      if ($urandom_range(0, 299) == 0) begin
        set_limits($urandom_range(0, 3));
      end
      fb_valid = since_frame >= 3 && $urandom_range(0, 5) == 0;
      if (fb_valid) begin
        frame_kind = FRAME_STEPS;
        if ($urandom_range(0, 5) == 0) begin
          frame_kind = FRAME_STALE;
        end else if ($urandom_range(0, 4) == 0) begin
          frame_kind = FRAME_DONE;
        end
        fb_words = feedback_words(frame_kind, guide().settings());
        since_frame = 0;
      end else begin
        since_frame++;
      end
      @(negedge clk);
    end
    train_start = 1'b0;
    train_stop = 1'b0;
    fb_valid = 1'b0;
  endtask

  initial begin
    int seed;
    int points;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int a = 0; a < 256; a++) begin
      pattern[a] = {$urandom, $urandom, $urandom, $urandom};
    end
    models[0] = new(1'b0, 1'b0);
    models[1] = new(1'b1, 1'b1);
    models[2] = new(1'b1, 1'b0);

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    points = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        for (int frame_kind = 0; frame_kind < 3; frame_kind++) begin
          for (int setup = 0; setup < 4; setup++) begin
            ready_percent = (setup % 2 == 0) ? 100 : 50;
            sweep_point(event_t'(kind), offset, frame_kind_t'(frame_kind), setup,
                        kind == EVENT_EXPIRY && setup % 2 == 1);
            points++;
          end
        end
      end
    end
    $display("sweep: %0d points, cycle %0d", points, cycle);

    ready_percent = 70;
    cfg_train_mode = 1'b1;
    random_traffic(20000);
    $display("random traffic: cycle %0d", cycle);

    foreach (models[m]) begin
      if (models[m].live) begin
        $display("trainer_hold_tb: the trainer follows the model of a %s", models[m].name);
      end
    end
    if (!any_live() && !reported) begin
      fail("no model followed");
    end
    $display("trainer_hold_tb: %0d cycles, %0d errors", cycle, errors);
    if (errors != 0) begin
      $fatal(1, "trainer_hold_tb FAIL");
    end
    $display("trainer_hold_tb PASS");
    $finish;
  end

endmodule
