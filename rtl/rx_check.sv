// Lane alignment, lockstep release and receive checks
//
// Each lane's words wait in a short queue, and when every queue holds a word the four are released
// together as one beat, provided that they agree on markers and frame ends. A lane without a marker
// within DESKEW_DEPTH words of another lane's, a disagreement, or a lane going down flushes all four
// lanes for a new hunt and gives a lane event. Released feedback frames go to the trainer at once,
// and each START frame gives a receive report after its header and CRC checks. Reports and events
// leave exactly five cycles after the decision that made them, so at most one leaves per cycle.
module rx_check #(
  parameter int DESKEW_DEPTH = 16,
  parameter int QUEUE_DEPTH  = 5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_train_mode,
  input  logic [3:0]       lane_down,
  input  logic [3:0]       lane_overflow,

  input  logic [3:0]       dsk_valid,
  input  logic [3:0][33:0] dsk_word,
  input  logic [3:0][5:0]  dsk_arrivals,
  output logic [3:0]       dsk_credit,
  output logic [3:0]       dsk_flush,

  output logic             fb_valid,
  output logic [127:0]     fb_words,
  output logic             rx_rec_valid,
  output logic [63:0]      rx_rec_data,
  output logic             rx_good,
  output logic             rx_bad,
  output logic             lane_event,
  output logic [3:0]       lane_event_mask
);

  import lane_code_pkg::*;

  localparam logic [1:0] TAG_MARKER = 2'd1;
  localparam logic [1:0] TAG_LAST   = 2'd2;
  localparam logic [1:0] TAG_FINAL  = 2'd3;

  localparam logic [1:0] CAUSE_LOST     = 2'd1;
  localparam logic [1:0] CAUSE_MISMATCH = 2'd2;
  localparam logic [1:0] CAUSE_DOWN     = 2'd3;

  // CRC matrix products
  function automatic logic [15:0] times_beat(input logic [15:0][127:0] rows, input logic [127:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

  function automatic logic [15:0] times_state(input logic [15:0][15:0] rows, input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

  localparam logic [15:0]       CRC_START = crc_zeros(CRC_SEED, 16);
  localparam logic [15:0][15:0] ZEROS_8   = crc_zeros_rows(8);
  localparam logic [15:0][15:0] ZEROS_4   = crc_zeros_rows(4);
  localparam logic [15:0][15:0] ZEROS_2   = crc_zeros_rows(2);
  localparam logic [15:0][15:0] ZEROS_1   = crc_zeros_rows(1);

  // Word decode
  // Each word is decoded once, as it enters, and the result travels beside it through the queue.
  // The key is a marker's kind and number, and zero for any other word.
  typedef struct packed {
    logic       marker;
    logic       last;
    logic       feedback;
    logic [5:0] key;
  } code_t;

  // Inputs from the lanes
  // These registers are the pipeline stage across the strip.
  logic [3:0]       arrive_valid;
  logic [3:0][33:0] arrive_word;
  code_t [3:0]      arrive_code;
  logic [3:0][5:0]  arrivals;
  logic [3:0]       down;
  logic [3:0]       down_before;
  logic [3:0]       overflow;

  // Lanes count as down at reset, so that the restart of the elastic buffers after a core reset
  // gives no lane event.
  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= '0;
      down <= '1;
      down_before <= '1;
    end else begin
      arrive_valid <= dsk_valid;
      down <= lane_down;
      down_before <= down;
    end
  end

  always_ff @(posedge clk) begin
    arrive_word <= dsk_word;
    arrivals <= dsk_arrivals;
    overflow <= lane_overflow;
    for (int lane = 0; lane < 4; lane++) begin
      arrive_code[lane].marker <= dsk_word[lane][33:32] == TAG_MARKER;
      arrive_code[lane].last <= dsk_word[lane][33:32] == TAG_LAST;
      arrive_code[lane].feedback <= dsk_word[lane][31:24] == 8'hFB;
      arrive_code[lane].key <= dsk_word[lane][33:32] == TAG_MARKER ? dsk_word[lane][5:0] : 6'd0;
    end
  end

  // Lane queues
  logic                                 flushing;
  logic [3:0]                           pop;
  logic [3:0][QUEUE_DEPTH-1:0]          occupied;
  logic [3:0][QUEUE_DEPTH-1:0][33:0]    queue;
  code_t [3:0][QUEUE_DEPTH-1:0]         queue_code;
  logic [3:0]                           head_valid;
  logic [3:0][33:0]                     head;
  code_t [3:0]                          head_code;

  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    logic                   write;
    logic [QUEUE_DEPTH:0]   first_free;
    logic [QUEUE_DEPTH-1:0] kept;
    logic [QUEUE_DEPTH-1:0] moved;

    assign write = arrive_valid[lane] && !flushing;
    assign head_valid[lane] = occupied[lane][0];
    assign head[lane] = queue[lane][0];
    assign head_code[lane] = queue_code[lane][0];

    always_comb begin
      first_free[0] = !occupied[lane][0];
      for (int k = 1; k < QUEUE_DEPTH; k++) begin
        first_free[k] = occupied[lane][k-1] && !occupied[lane][k];
      end
      first_free[QUEUE_DEPTH] = occupied[lane][QUEUE_DEPTH-1];
    end

    // The pop settles last, so it picks between the two outcomes.
    assign kept = write ? {occupied[lane][QUEUE_DEPTH-2:0], 1'b1} : occupied[lane];
    assign moved = write ? occupied[lane] : {1'b0, occupied[lane][QUEUE_DEPTH-1:1]};

    always_ff @(posedge clk) begin
      if (rst || flushing) begin
        occupied[lane] <= '0;
      end else begin
        occupied[lane] <= pop[lane] ? moved : kept;
      end
    end

    // On a pop every word moves one place toward the head.
    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
      logic [33:0] behind;
      code_t       behind_code;

      if (k < QUEUE_DEPTH - 1) begin : g_behind
        assign behind = queue[lane][k+1];
        assign behind_code = queue_code[lane][k+1];
      end else begin : g_tail
        assign behind = queue[lane][k];
        assign behind_code = queue_code[lane][k];
      end

      always_ff @(posedge clk) begin
        if (pop[lane]) begin
          queue[lane][k] <= (write && first_free[k+1]) ? arrive_word[lane] : behind;
          queue_code[lane][k] <= (write && first_free[k+1]) ? arrive_code[lane] : behind_code;
        end else if (write && first_free[k]) begin
          queue[lane][k] <= arrive_word[lane];
          queue_code[lane][k] <= arrive_code[lane];
        end
      end
    end
  end

  // Heads of the four lanes
  logic [3:0]      head_marker;
  logic [3:0]      head_last;
  logic [3:0][7:0] signature;
  logic [3:0]      differ;
  logic [3:0]      mismatch_lanes;
  logic            mismatch;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_marker[lane] = head_code[lane].marker;
      head_last[lane] = head_code[lane].last;
      signature[lane] = {head_marker[lane], head_last[lane], head_code[lane].key};
      differ[lane] = signature[lane] != signature[0];
    end
  end

  assign mismatch = |differ;

  // When lanes 1 to 3 agree with each other but not with lane 0, lane 0 alone differs.
  assign mismatch_lanes = (differ == 4'b1110 && signature[1] == signature[2] && signature[2] == signature[3])
                          ? 4'b1111 : differ;

  // Hunt
  // From a flush until the first release, lanes are brought together by dropping frames rather than
  // by flushing again. A lane whose marker number is behind another lane's drops that frame, without
  // an event, and when the window runs out the lanes that hold a marker drop it after the lost event.
  // A flush would start each new hunt at the same point of the frames, and in back-to-back traffic
  // it would never lock onto lanes that run several words apart. The hunt decides from registered
  // comparisons, to keep them off the release path: agreement is judged on the heads that the
  // queues will show in the next cycle, and a drop on the heads of this cycle. Either holds only if
  // no lane popped in between, which is checked where they are used, from popped, so that the pop
  // stays off their inputs.
  logic             hunting;
  logic [3:0]       skip;
  logic [3:0]       present;
  logic             all_present;
  code_t [3:0]      next_code;
  logic [3:0]       next_present;
  logic [3:0][7:0]  next_signature;
  logic [3:0]       next_differ;
  logic [3:0]       drop;
  logic             ordered;
  logic             agree;
  logic             slip_ready;
  logic             conflict;
  logic [3:0]       drop_ready;

  assign present = head_valid & ~skip;
  assign all_present = &present;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      next_code[lane] = occupied[lane][0] ? head_code[lane] : arrive_code[lane];
      next_present[lane] = (occupied[lane][0] || (arrive_valid[lane] && !flushing))
                           && !(skip[lane] && !(head_valid[lane] && head_marker[lane]));
      next_signature[lane] = {next_code[lane].marker, next_code[lane].last, next_code[lane].key};
      next_differ[lane] = next_signature[lane] != next_signature[0];
    end
  end

  // A number is behind another when it is 1 to 15 less, modulo 32.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      drop[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (other != lane) begin
          drop[lane] = drop[lane] || (5'(head[other][4:0] - head[lane][4:0]) inside {[5'd1:5'd15]});
        end
      end
    end
  end

  // Some lane is behind another exactly when the low four bits of the numbers are not all equal.
  // Two numbers that agree there differ by 0 or 16, and of any other pair one is 1 to 15 behind.
  assign ordered = &head_marker && head[1][5] == head[0][5] && head[2][5] == head[0][5]
                   && head[3][5] == head[0][5] && (head[1][3:0] != head[0][3:0]
                   || head[2][3:0] != head[0][3:0] || head[3][3:0] != head[0][3:0]);

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      agree <= 1'b0;
      slip_ready <= 1'b0;
      conflict <= 1'b0;
    end else begin
      agree <= &next_present && next_differ == '0;
      slip_ready <= all_present && mismatch && ordered;
      conflict <= all_present && mismatch && !ordered;
    end
  end

  always_ff @(posedge clk) begin
    drop_ready <= drop;
  end

  // Window
  // A marker at the head has waited since its own arrival, any other word since the last release.
  // The counts run one cycle ahead of the queues, so that a marker taken by its lane in the same
  // cycle as the first lane's word DESKEW_DEPTH + 1 is already outside the window.
  logic [3:0][5:0] wait_start;
  logic [3:0][5:0] marker_age;
  logic [3:0][5:0] wait_age;
  logic [3:0]      expired;
  logic [3:0]      popped;
  logic            advance;
  logic            lost;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marker_age[lane] = arrivals[lane] - head[lane][11:6];
      wait_age[lane] = arrivals[lane] - wait_start[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (advance) begin
        wait_start[lane] <= arrivals[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      expired <= '0;
      popped <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        expired[lane] <= present[lane] && (head_marker[lane] ? marker_age[lane] > 6'(DESKEW_DEPTH)
                                                            : wait_age[lane] > 6'(DESKEW_DEPTH));
      end
      popped <= pop;
    end
  end

  assign lost = !all_present && |(expired & ~popped);

  // Lanes going down
  // A lane event waits three cycles after a lane goes down, to take in lanes that follow and the
  // overflow flag, which crosses on its own synchronizer. A lane stays down far longer than that,
  // through the reset handshake of its elastic buffer.
  logic [3:0] new_down;
  logic [1:0] gather;
  logic       down_event;

  assign new_down = down & ~down_before;
  assign down_event = gather == 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather <= 2'd0;
    end else if (gather != 2'd0) begin
      gather <= gather - 2'd1;
    end else if (new_down != '0) begin
      gather <= 2'd3;
    end
  end

  // Decision
  logic       release_beat;
  logic       slip;
  logic       mismatch_event;
  logic       lost_event;
  logic       hunt_lost;
  logic       any_event;
  logic       flush_event;
  logic [1:0] event_cause;
  logic [3:0] event_lanes;
  logic [3:0] event_overflow;
  logic       flush_young;
  logic       flushing_next;

  assign advance = !flushing && !down_event && (hunting ? agree && popped == '0 : all_present);
  assign release_beat = advance && !mismatch;
  assign slip = !flushing && !down_event && hunting && slip_ready && popped == '0;
  assign mismatch_event = !flushing && !down_event
                          && (hunting ? conflict && popped == '0 : all_present && mismatch);
  assign lost_event = !flushing && !down_event && !all_present && lost;
  assign hunt_lost = hunting && lost_event;
  assign any_event = down_event || mismatch_event || lost_event;
  assign flush_event = down_event || mismatch_event || (lost_event && !hunting);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pop[lane] = advance || (slip && drop_ready[lane]) || (hunt_lost && present[lane])
                  || (skip[lane] && head_valid[lane] && !head_marker[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      hunting <= 1'b1;
      skip <= '0;
    end else begin
      if (release_beat) begin
        hunting <= 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if ((slip && drop_ready[lane]) || (hunt_lost && present[lane])) begin
          skip[lane] <= 1'b1;
        end else if (head_valid[lane] && head_marker[lane]) begin
          skip[lane] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (down_event) begin
      event_cause = CAUSE_DOWN;
      event_lanes = down;
      event_overflow = overflow & down;
    end else if (mismatch_event) begin
      event_cause = CAUSE_MISMATCH;
      event_lanes = mismatch_lanes;
      event_overflow = '0;
    end else begin
      event_cause = CAUSE_LOST;
      event_lanes = ~present;
      event_overflow = '0;
    end
  end

  // A flush lasts at least two cycles, which covers the words already on their way from the lanes,
  // and holds while a lane is down.
  always_comb begin
    if (flush_event) begin
      flushing_next = 1'b1;
    end else if (flushing && !flush_young && down == '0 && gather == 2'd0) begin
      flushing_next = 1'b0;
    end else begin
      flushing_next = flushing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b1;
      flush_young <= 1'b1;
      dsk_credit <= '0;
    end else begin
      flushing <= flushing_next;
      flush_young <= flush_event;
      dsk_credit <= pop;
    end
  end

  // Each deskew lane registers the flush beside its own store, in step with flushing here, so that
  // the path from that register into the lane's in_ready stays inside the lane.
  assign dsk_flush = {4{flushing_next}};

  // Frame position of the released beats
  logic header_next;
  logic feedback_next;
  logic in_packet;
  logic beat_payload;
  logic beat_crc;
  logic feedback_good;

  assign beat_payload = in_packet && !header_next && !head_last[0];
  assign beat_crc = in_packet && head_last[0];

  always_comb begin
    feedback_good = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      feedback_good = feedback_good && head_code[lane].feedback;
    end
  end

  // These and the beat registers below load on every advance, mismatched beats included, to keep
  // the comparison off their enables. The flush that follows a mismatch clears the position.
  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      header_next <= 1'b0;
      feedback_next <= 1'b0;
      in_packet <= 1'b0;
    end else if (advance) begin
      header_next <= head_marker[0] && !head[0][5];
      feedback_next <= head_marker[0] && head[0][5];
      if (head_marker[0]) begin
        in_packet <= !head[0][5];
      end else if (head_last[0]) begin
        in_packet <= 1'b0;
      end
    end
  end

  // Feedback to the trainer
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_valid <= 1'b0;
    end else begin
      fb_valid <= release_beat && feedback_next && feedback_good && cfg_train_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && feedback_next) begin
      fb_words <= {head[3][31:0], head[2][31:0], head[1][31:0], head[0][31:0]};
    end
  end

  // Beat stage
  logic         beat_valid_marker;
  logic         beat_valid_header;
  logic         beat_valid_payload;
  logic         beat_valid_crc;
  logic         beat_final;
  logic [127:0] beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_marker <= 1'b0;
      beat_valid_header <= 1'b0;
      beat_valid_payload <= 1'b0;
      beat_valid_crc <= 1'b0;
    end else begin
      beat_valid_marker <= release_beat && head_marker[0];
      beat_valid_header <= release_beat && header_next;
      beat_valid_payload <= release_beat && beat_payload;
      beat_valid_crc <= release_beat && beat_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_final <= head[0][33:32] == TAG_FINAL;
      beat <= {head[3][31:0], head[2][31:0], head[1][31:0], head[0][31:0]};
    end
  end

  // Marker number and header copies
  // Kind, tag and length are kept from lane 0's copy.
  logic [4:0]  number;
  logic [18:0] header;
  logic [3:0]  corrected;
  logic [3:0]  uncorrectable;
  logic        headers_good;
  logic        first_payload;

  always_ff @(posedge clk) begin
    if (beat_valid_marker) begin
      number <= beat[4:0];
    end
    if (beat_valid_header) begin
      header <= {beat[23:15], beat[9:0]};
      corrected <= {beat[126], beat[94], beat[62], beat[30]};
      uncorrectable <= {beat[127], beat[95], beat[63], beat[31]};
      headers_good <= beat[55:32] == beat[23:0] && beat[87:64] == beat[23:0] && beat[119:96] == beat[23:0]
                      && !beat[127] && !beat[95] && !beat[63] && !beat[31] && beat[14:10] == number;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_header) begin
      first_payload <= 1'b1;
    end else if (beat_valid_payload) begin
      first_payload <= 1'b0;
    end
  end

  // Payload: mask the bytes past the payload in the last beat
  logic         masked_valid;
  logic         masked_first;
  logic [127:0] masked;

  always_ff @(posedge clk) begin
    if (rst) begin
      masked_valid <= 1'b0;
    end else begin
      masked_valid <= beat_valid_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_payload) begin
      masked_first <= first_payload;
      for (int k = 0; k < 16; k++) begin
        masked[8*k +: 8] <= (beat_final && 4'(k) > header[3:0]) ? 8'd0 : beat[8*k +: 8];
      end
    end
  end

  // Payload: data term, then the CRC loop
  logic        term_valid;
  logic        term_first;
  logic [15:0] term;
  logic [15:0] crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= masked_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (masked_valid) begin
      term_first <= masked_first;
      term <= times_beat(CRC_DATA_ROWS, masked);
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      crc <= (term_first ? CRC_START : times_state(CRC_STATE_ROWS, crc)) ^ term;
    end
  end

  // CRC beat
  // The zero bytes that padded the last payload beat are applied to the received CRC too, one step
  // a cycle (8, then 4, then 2 and 1 bytes), so that it can be compared with the loop's value. The
  // report fields wait here, since the next CRC beat comes four cycles later at the earliest.
  logic [4:0]  report_number;
  logic [18:0] report_header;
  logic [3:0]  report_corrected;
  logic [3:0]  report_uncorrectable;
  logic        report_headers_good;
  logic [3:0]  pad;
  logic        check_8_valid;
  logic [15:0] check_8;
  logic [2:0]  check_8_pad;
  logic        check_4_valid;
  logic [15:0] check_4;
  logic [1:0]  check_4_pad;
  logic        compare_valid;
  logic [15:0] compare;
  logic [15:0] compare_high;

  assign pad = ~header[3:0];
  assign compare_high = check_4_pad[1] ? times_state(ZEROS_2, check_4) : check_4;

  always_ff @(posedge clk) begin
    if (beat_valid_crc) begin
      report_number <= number;
      report_header <= header;
      report_corrected <= corrected;
      report_uncorrectable <= uncorrectable;
      report_headers_good <= headers_good;
      check_8 <= pad[3] ? times_state(ZEROS_8, beat[15:0]) : beat[15:0];
      check_8_pad <= pad[2:0];
    end
    if (check_8_valid) begin
      check_4 <= check_8_pad[2] ? times_state(ZEROS_4, check_8) : check_8;
      check_4_pad <= check_8_pad[1:0];
    end
    if (check_4_valid) begin
      compare <= check_4_pad[0] ? times_state(ZEROS_1, compare_high) : compare_high;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_8_valid <= 1'b0;
      check_4_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      check_8_valid <= beat_valid_crc;
      check_4_valid <= check_8_valid;
      compare_valid <= check_4_valid;
    end
  end

  // Events, in step with the reports
  logic       event_valid_1;
  logic       event_valid_2;
  logic       event_valid_3;
  logic       event_valid_4;
  logic       feedback_bad_1;
  logic       feedback_bad_2;
  logic       feedback_bad_3;
  logic       feedback_bad_4;
  logic [9:0] event_1;
  logic [9:0] event_2;
  logic [9:0] event_3;
  logic [9:0] event_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_1 <= 1'b0;
      event_valid_2 <= 1'b0;
      event_valid_3 <= 1'b0;
      event_valid_4 <= 1'b0;
      feedback_bad_1 <= 1'b0;
      feedback_bad_2 <= 1'b0;
      feedback_bad_3 <= 1'b0;
      feedback_bad_4 <= 1'b0;
    end else begin
      event_valid_1 <= any_event;
      event_valid_2 <= event_valid_1;
      event_valid_3 <= event_valid_2;
      event_valid_4 <= event_valid_3;
      feedback_bad_1 <= release_beat && feedback_next && !feedback_good;
      feedback_bad_2 <= feedback_bad_1;
      feedback_bad_3 <= feedback_bad_2;
      feedback_bad_4 <= feedback_bad_3;
    end
  end

  always_ff @(posedge clk) begin
    event_1 <= {event_cause, event_lanes, event_overflow};
    event_2 <= event_1;
    event_3 <= event_2;
    event_4 <= event_3;
  end

  // Records and counts
  logic crc_good;
  logic packet_good;

  assign crc_good = compare == crc;
  assign packet_good = crc_good && report_headers_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_rec_valid <= 1'b0;
      rx_good <= 1'b0;
      rx_bad <= 1'b0;
      lane_event <= 1'b0;
      lane_event_mask <= '0;
    end else begin
      rx_rec_valid <= compare_valid || event_valid_4;
      rx_good <= compare_valid && packet_good;
      rx_bad <= (compare_valid && !packet_good) || feedback_bad_4;
      lane_event <= event_valid_4;
      if (event_valid_4) begin
        lane_event_mask <= event_4[7:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      rx_rec_data <= {4'd2, report_number, report_header, crc_good, report_headers_good,
                      report_corrected, report_uncorrectable, 26'd0};
    end else if (event_valid_4) begin
      rx_rec_data <= {4'd3, 2'd0, event_4, 48'd0};
    end
  end

endmodule
