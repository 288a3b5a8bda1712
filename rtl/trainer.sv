// Training sequencer
//
// The trainer plays training frames (a TRAIN marker beat, then LENGTH pattern words) from the
// pattern memory and adapts each lane's equalization setting to the device's feedback. Pattern
// words are fetched ahead into a six-entry queue against credits. A feedback frame is held for
// one cycle with its compare and stepped settings, and applied in the next, and the settings are
// inserted in the output register, which follows every change. Playing ends at a frame boundary
// on STOP, done and failed, and at once when TRAIN_MODE is cleared.
module trainer (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_train_mode,
  input  logic [7:0]   cfg_train_base,
  input  logic [7:0]   cfg_train_len_m1,
  input  logic [15:0]  cfg_fb_timeout,
  input  logic [3:0]   cfg_max_timeouts,
  input  logic [7:0]   cfg_eq_init,
  input  logic [7:0]   cfg_eq_max,
  input  logic         train_start,
  input  logic         train_stop,
  output logic [2:0]   train_state,
  output logic [3:0]   train_timeouts,
  output logic [15:0]  train_fb_count,
  output logic [31:0]  eq_state,
  output logic         trn_pat_req,
  output logic [7:0]   trn_pat_addr,
  input  logic [127:0] pat_rdata,
  input  logic         fb_valid,
  input  logic [127:0] fb_words,
  output logic         trn_valid,
  input  logic         trn_ready,
  output logic [127:0] trn_data,
  output logic         trn_marker,
  output logic         trn_last,
  output logic         trn_rec_valid,
  output logic [63:0]  trn_rec_data
);

  localparam int DEPTH = 6;
  localparam int LATENCY = 4;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PLAYING = 2'd1;
  localparam logic [1:0] DONE    = 2'd2;
  localparam logic [1:0] FAILED  = 2'd3;

  localparam logic [3:0] EV_STARTED = 4'd1;
  localparam logic [3:0] EV_DONE    = 4'd2;
  localparam logic [3:0] EV_TIMEOUT = 4'd3;
  localparam logic [3:0] EV_FAILED  = 4'd4;
  localparam logic [3:0] EV_STOPPED = 4'd5;

  localparam logic [1:0] REQ_INCREASE = 2'd1;
  localparam logic [1:0] REQ_DECREASE = 2'd2;
  localparam logic [1:0] REQ_DONE     = 2'd3;

  // Run state
  logic [1:0]  run_q;
  logic [7:0]  eq_q [4];
  logic [3:0]  timeouts_q;
  logic [15:0] fb_count_q;
  logic        fb_taken_q;
  logic [15:0] timer_q;
  logic        mode_q;
  logic        playing;
  logic        abort;

  // TRAIN_MODE fans out to most of the unit, so it is taken a cycle late from a local flop
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= 1'b0;
    end else begin
      mode_q <= cfg_train_mode;
    end
  end

  assign playing = run_q == PLAYING;
  assign abort   = !mode_q;

  // Feedback decode. A frame whose eq_seen differs from the current settings was made for
  // earlier ones and is dropped, so a left-over request cannot step a new run or step twice.
  logic       fb_current;
  logic       fb_all_done;
  logic [7:0] eq_adapted [4];
  logic       fb_held_q;
  logic       fb_done_q;
  logic [7:0] eq_adapted_q [4];

  always_comb begin
    fb_current  = 1'b1;
    fb_all_done = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (fb_words[32*lane+15 -: 8] != eq_q[lane]) begin
        fb_current = 1'b0;
      end
      if (fb_words[32*lane+1 -: 2] != REQ_DONE) begin
        fb_all_done = 1'b0;
      end
    end
  end

  // Step each lane within 0 to EQ_MAX
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      eq_adapted[lane] = eq_q[lane];
      case (fb_words[32*lane+1 -: 2])
        REQ_INCREASE: begin
          if (eq_q[lane] >= cfg_eq_max) begin
            eq_adapted[lane] = cfg_eq_max;
          end else begin
            eq_adapted[lane] = eq_q[lane] + 8'd1;
          end
        end
        REQ_DECREASE: begin
          if (eq_q[lane] == 8'd0) begin
            eq_adapted[lane] = 8'd0;
          end else if (eq_q[lane] > cfg_eq_max) begin
            eq_adapted[lane] = cfg_eq_max;
          end else begin
            eq_adapted[lane] = eq_q[lane] - 8'd1;
          end
        end
        default: begin
          eq_adapted[lane] = eq_q[lane];
        end
      endcase
    end
  end

  // Events, one per cycle
  logic       stop_event;
  logic       start_event;
  logic       fb_hold;
  logic       fb_event;
  logic       timer_expired;
  logic       timeout_event;
  logic       last_timeout;
  logic [3:0] timeout_limit;
  logic [3:0] timeouts_inc;

  // The timer counts down from FEEDBACK_TIMEOUT, so 0 acts as 1
  assign timer_expired = timer_q[15:1] == 15'd0;
  assign timeout_limit = (cfg_max_timeouts == 4'd0) ? 4'd1 : cfg_max_timeouts;
  assign timeouts_inc  = timeouts_q + 4'd1;
  assign last_timeout  = timeouts_inc >= timeout_limit;

  assign stop_event    = (abort || train_stop) && playing;
  assign start_event   = !abort && !train_stop && train_start;
  assign fb_hold       = !abort && !train_stop && !train_start && playing && fb_valid && fb_current;
  assign fb_event      = !abort && !train_stop && !train_start && fb_held_q;
  assign timeout_event = !abort && !train_stop && !train_start && playing && !fb_valid && !fb_held_q
                      && timer_expired;

  // Held feedback frame
  // The frame is applied in the cycle after it arrives, so a clear of TRAIN_MODE, a STOP or a
  // START in either cycle wins over it, and the timer cannot expire while it is held. Nothing
  // else changes eq_q or run_q in the hold cycle, so the registered compare still holds when the
  // frame is applied.
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_held_q <= 1'b0;
    end else begin
      fb_held_q <= fb_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_valid) begin
      fb_done_q <= fb_all_done;
      for (int lane = 0; lane < 4; lane++) begin
        eq_adapted_q[lane] <= eq_adapted[lane];
      end
    end
  end

`ifndef SYNTHESIS
  // A second frame in the hold cycle would be compared against the settings before the held
  // one, so a repeated answer would be taken again instead of dropped as stale. The receive
  // check cannot send one there, because it releases one beat a cycle at most and raises
  // fb_valid only on the word beat that follows a FEEDBACK marker beat.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(fb_valid && fb_held_q))
        else $error("trainer: feedback frame arrived while another was held");
    end
  end
`endif

  logic [7:0] eq_next [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (start_event) begin
        eq_next[lane] = cfg_eq_init;
      end else if (fb_event) begin
        eq_next[lane] = eq_adapted_q[lane];
      end else begin
        eq_next[lane] = eq_q[lane];
      end
    end
  end

  logic [1:0] run_next;
  logic [3:0] timeouts_next;
  logic [3:0] event_code;

  always_comb begin
    run_next      = run_q;
    timeouts_next = timeouts_q;
    event_code    = 4'd0;
    if (stop_event) begin
      run_next   = IDLE;
      event_code = EV_STOPPED;
    end else if (start_event) begin
      run_next      = PLAYING;
      timeouts_next = 4'd0;
      event_code    = EV_STARTED;
    end else if (fb_event) begin
      timeouts_next = 4'd0;
      if (fb_done_q) begin
        run_next   = DONE;
        event_code = EV_DONE;
      end
    end else if (timeout_event) begin
      timeouts_next = timeouts_inc;
      if (last_timeout) begin
        run_next   = FAILED;
        event_code = EV_FAILED;
      end else begin
        event_code = EV_TIMEOUT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q      <= IDLE;
      timeouts_q <= 4'd0;
      fb_count_q <= 16'd0;
      fb_taken_q <= 1'b0;
      timer_q    <= 16'd0;
      for (int lane = 0; lane < 4; lane++) begin
        eq_q[lane] <= 8'd0;
      end
    end else begin
      run_q      <= run_next;
      timeouts_q <= timeouts_next;
      fb_taken_q <= fb_event;
      for (int lane = 0; lane < 4; lane++) begin
        eq_q[lane] <= eq_next[lane];
      end

      // A START clears the count, so a feedback frame taken in the cycle before it is lost
      // from the count with the rest of the run
      if (start_event) begin
        fb_count_q <= 16'd0;
      end else if (fb_taken_q) begin
        fb_count_q <= fb_count_q + 16'd1;
      end

      if (start_event || fb_event || timeout_event || !playing) begin
        timer_q <= cfg_fb_timeout;
      end else if (timer_q != 16'd0) begin
        timer_q <= timer_q - 16'd1;
      end
    end
  end

  // Training event records
  logic        rec_valid_q;
  logic [3:0]  rec_event_q;
  logic [3:0]  rec_timeouts_q;
  logic [31:0] rec_eq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= event_code != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    rec_event_q    <= event_code;
    rec_timeouts_q <= timeouts_next;
    rec_eq_q       <= {eq_next[3], eq_next[2], eq_next[1], eq_next[0]};
  end

  assign trn_rec_valid = rec_valid_q;
  assign trn_rec_data  = {4'h4, rec_event_q, 4'h0, rec_timeouts_q, 16'h0000, rec_eq_q};

  assign train_state    = {1'b0, run_q};
  assign train_timeouts = timeouts_q;
  assign train_fb_count = fb_count_q;
  assign eq_state       = {eq_q[3], eq_q[2], eq_q[1], eq_q[0]};

  // Playback: fetch against credits
  logic       fetch_in_frame_q;
  logic [7:0] fetch_addr_q;
  logic [7:0] fetch_count_q;
  logic [7:0] fetch_len_q;
  logic [2:0] credit_q;
  logic       fetch;
  logic       fetch_marker;
  logic       fetch_last;

  assign fetch        = !abort && (playing || fetch_in_frame_q) && (credit_q != 3'd0);
  assign fetch_marker = !fetch_in_frame_q;
  assign fetch_last   = fetch_in_frame_q && (fetch_count_q == fetch_len_q);

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      fetch_in_frame_q <= 1'b0;
    end else if (fetch) begin
      fetch_in_frame_q <= fetch_marker || !fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch && fetch_marker) begin
      fetch_addr_q  <= cfg_train_base;
      fetch_len_q   <= cfg_train_len_m1;
      fetch_count_q <= 8'd0;
    end else if (fetch) begin
      fetch_addr_q  <= fetch_addr_q + 8'd1;
      fetch_count_q <= fetch_count_q + 8'd1;
    end
  end

  // Pattern reads, data on pat_rdata four cycles after their fetch
  logic               pat_req_q;
  logic [7:0]         pat_addr_q;
  logic [LATENCY-1:0] delay_valid_q;
  logic [LATENCY-1:0] delay_marker_q;
  logic [LATENCY-1:0] delay_last_q;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      pat_req_q     <= 1'b0;
      delay_valid_q <= '0;
    end else begin
      pat_req_q     <= fetch && !fetch_marker;
      delay_valid_q <= {delay_valid_q[LATENCY-2:0], fetch};
    end
  end

  always_ff @(posedge clk) begin
    pat_addr_q     <= fetch_addr_q;
    delay_marker_q <= {delay_marker_q[LATENCY-2:0], fetch_marker};
    delay_last_q   <= {delay_last_q[LATENCY-2:0], fetch_last};
  end

  assign trn_pat_req  = pat_req_q;
  assign trn_pat_addr = pat_addr_q;

  // Prefetch queue
  logic        queue_marker_q [DEPTH];
  logic        queue_last_q [DEPTH];
  logic [95:0] queue_data_q [DEPTH];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [2:0]  fill_q;
  logic        push;
  logic [95:0] push_data;

  assign push = delay_valid_q[LATENCY-1];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      push_data[24*lane +: 24] = pat_rdata[32*lane +: 24];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_ptr_q == 3'(entry)) begin
        queue_marker_q[entry] <= delay_marker_q[LATENCY-1];
        queue_last_q[entry]   <= delay_last_q[LATENCY-1];
        queue_data_q[entry]   <= push_data;
      end
    end
  end

  logic        head_valid;
  logic        head_marker;
  logic        head_last;
  logic [95:0] head_data;

  assign head_valid  = fill_q != 3'd0;
  assign head_marker = queue_marker_q[read_ptr_q];
  assign head_last   = queue_last_q[read_ptr_q];
  assign head_data   = queue_data_q[read_ptr_q];

  // Output stage: a marker opens a frame only while playing, and the words of a frame
  // whose marker was dropped are dropped too
  logic       out_valid_q;
  logic       out_marker_q;
  logic       out_last_q;
  logic       out_in_frame_q;
  logic [4:0] frame_number_q;
  logic [4:0] frame_number_next;
  logic       handed;
  logic       can_load;
  logic       load;
  logic       drop;
  logic       pop;

  assign handed   = out_valid_q && trn_ready;
  assign can_load = !out_valid_q || trn_ready;
  assign load     = head_valid && can_load && (head_marker ? playing : out_in_frame_q);
  assign drop     = head_valid && (head_marker ? !playing : !out_in_frame_q);
  assign pop      = load || drop;

  // A marker taken in the cycle of a flush still counts
  assign frame_number_next = frame_number_q + 5'(handed && out_marker_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_number_q <= 5'd0;
    end else begin
      frame_number_q <= frame_number_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      write_ptr_q    <= 3'd0;
      read_ptr_q     <= 3'd0;
      fill_q         <= 3'd0;
      credit_q       <= 3'(DEPTH);
      out_valid_q    <= 1'b0;
      out_in_frame_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == 3'(DEPTH - 1)) ? 3'd0 : write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == 3'(DEPTH - 1)) ? 3'd0 : read_ptr_q + 3'd1;
      end
      fill_q   <= fill_q + 3'(push) - 3'(pop);
      credit_q <= credit_q - 3'(fetch) + 3'(pop);

      if (load) begin
        out_valid_q <= 1'b1;
      end else if (handed) begin
        out_valid_q <= 1'b0;
      end

      if (load && head_marker) begin
        out_in_frame_q <= 1'b1;
      end else if (load && head_last) begin
        out_in_frame_q <= 1'b0;
      end
    end
  end

  // Settings enter at the output register and follow every change while a word waits there
  logic [23:0] out_low_q [4];
  logic [7:0]  out_high_q [4];
  logic        next_marker;

  assign next_marker = load ? head_marker : out_marker_q;

  always_ff @(posedge clk) begin
    if (load) begin
      out_marker_q <= head_marker;
      out_last_q   <= head_last && !head_marker;
      for (int lane = 0; lane < 4; lane++) begin
        if (head_marker) begin
          out_low_q[lane] <= {16'h7A2D, 3'b000, frame_number_next};
        end else begin
          out_low_q[lane] <= head_data[24*lane +: 24];
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      out_high_q[lane] <= next_marker ? 8'h5C : eq_next[lane];
    end
  end

  assign trn_valid  = out_valid_q;
  assign trn_marker = out_marker_q;
  assign trn_last   = out_last_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      trn_data[32*lane +: 32] = {out_high_q[lane], out_low_q[lane]};
    end
  end

endmodule
