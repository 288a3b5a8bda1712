// Packet expander
// Descriptors are prefetched two ahead, and each play issues one slot a cycle (START marker,
// header, one body read per payload beat, CRC) while the output store has room for every slot in
// flight, so a packet never bubbles once its START beat is offered. Body data returns three cycles
// after its read and is masked past the payload and registered, and its CRC data term is formed
// from that register in the next stage, ahead of the one-cycle CRC loop. The loop takes a partial
// last beat zero-padded, and the CRC beat takes the padding bytes back out with the inverse of the
// byte step, picked by one-hot flags of the last beat's byte count.
module expander (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_train_mode,

  input  logic [7:0]   desc_tail,
  output logic [7:0]   desc_head,
  output logic         exp_desc_req,
  output logic [6:0]   exp_desc_addr,
  // Descriptor: header fields in bits 18:0 (low macro), repeat and body start in bits 81:64 (high macro)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] desc_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         exp_body_req,
  output logic [8:0]   exp_body_addr,
  input  logic [127:0] body_rdata0,
  input  logic [127:0] body_rdata1,
  output logic [9:0]   body_free,
  output logic         exp_busy,

  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [127:0] pkt_data,
  output logic         pkt_marker,
  output logic         pkt_last
);

  import lane_code_pkg::*;

  // A slot reaches pkt_valid seven cycles after it is issued, so eight credits keep one slot a
  // cycle moving, and the store behind the output register holds the other seven.
  localparam int CREDITS = 8;
  localparam int STORE = CREDITS - 1;

  typedef enum logic [1:0] {
    SLOT_START,
    SLOT_HEADER,
    SLOT_PAYLOAD,
    SLOT_CRC
  } slot_t;

  typedef struct packed {
    logic [7:0] repeats;
    logic [9:0] start;
    logic [2:0] kind;
    logic [5:0] tag;
    logic [9:0] bytes_m1;
  } descriptor_t;

  // Descriptor prefetch
  logic [7:0]  tail_q;
  logic [1:0]  claims;
  logic [2:0]  fetch_pipe;
  descriptor_t queue [2];
  logic [1:0]  queue_valid;
  descriptor_t fetched;
  logic        fetch;
  logic        take_descriptor;
  logic [1:0]  claims_next;

  assign fetched = '{
    repeats:  desc_rdata[71:64],
    start:    desc_rdata[81:72],
    kind:     desc_rdata[18:16],
    tag:      desc_rdata[15:10],
    bytes_m1: desc_rdata[9:0]
  };

  assign fetch = (desc_head != tail_q) && (claims != 2'd2);
  assign claims_next = claims + 2'(fetch) - 2'(take_descriptor);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= '0;
      desc_head <= '0;
      exp_desc_req <= 1'b0;
      fetch_pipe <= '0;
      claims <= '0;
    end else begin
      tail_q <= desc_tail;
      exp_desc_req <= fetch;
      fetch_pipe <= {fetch_pipe[1:0], exp_desc_req};
      claims <= claims_next;
      if (fetch) begin
        desc_head <= desc_head + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      exp_desc_addr <= desc_head[6:0];
    end
  end

  // Two-entry queue, filled from desc_rdata
  logic       shifted_valid;
  descriptor_t shifted;

  assign shifted_valid = take_descriptor ? queue_valid[1] : queue_valid[0];
  assign shifted = take_descriptor ? queue[1] : queue[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= shifted_valid || fetch_pipe[2];
      queue_valid[1] <= (queue_valid[1] && !take_descriptor) || (shifted_valid && fetch_pipe[2]);
    end
  end

  always_ff @(posedge clk) begin
    queue[0] <= shifted_valid ? shifted : fetched;
    if (fetch_pipe[2] && shifted_valid) begin
      queue[1] <= fetched;
    end
  end

  // Slot sequencer
  slot_t       phase;
  descriptor_t current;
  logic        current_valid;
  logic [9:0]  pointer;
  logic [5:0]  beats_left;
  logic [4:0]  number;
  logic [3:0]  outstanding;
  logic [3:0]  outstanding_next;
  logic        credit;
  logic        issue;
  logic        last_play;
  logic        finish;
  logic        take;
  logic [23:0] header;
  logic [31:0] slot_word;

  assign issue = credit && (phase != SLOT_START || (current_valid && !cfg_train_mode));
  assign finish = issue && phase == SLOT_CRC && last_play;
  assign take_descriptor = queue_valid[0] && (!current_valid || finish);
  assign take = pkt_valid && pkt_ready;
  assign outstanding_next = outstanding + 4'(issue) - 4'(take);

  assign header = {current.kind, current.tag, number, current.bytes_m1};
  assign slot_word = (phase == SLOT_START) ? {START_CODE, 3'b000, number}
                                           : {2'b00, header_ecc(header), header};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= SLOT_START;
      current_valid <= 1'b0;
      number <= '0;
      outstanding <= '0;
      credit <= 1'b0;
      body_free <= '0;
    end else begin
      outstanding <= outstanding_next;
      credit <= outstanding_next < 4'(CREDITS);
      if (take_descriptor) begin
        current_valid <= 1'b1;
      end else if (finish) begin
        current_valid <= 1'b0;
      end
      if (issue) begin
        case (phase)
          SLOT_START: begin
            phase <= SLOT_HEADER;
          end
          SLOT_HEADER: begin
            phase <= SLOT_PAYLOAD;
            number <= number + 5'd1;
          end
          SLOT_PAYLOAD: begin
            if (beats_left == '0) begin
              phase <= SLOT_CRC;
              if (last_play) begin
                body_free <= pointer + 10'd1;
              end
            end
          end
          default: begin
            phase <= SLOT_START;
          end
        endcase
      end
    end
  end

  // Last play kept as a flag, to keep the repeat compare off the hand-off path
  always_ff @(posedge clk) begin
    if (take_descriptor) begin
      current <= queue[0];
      last_play <= queue[0].repeats == 8'd0;
    end else if (issue && phase == SLOT_CRC) begin
      current.repeats <= current.repeats - 8'd1;
      last_play <= current.repeats == 8'd1;
    end
    if (issue && phase == SLOT_START) begin
      pointer <= current.start;
      beats_left <= current.bytes_m1[9:4];
    end
    if (issue && phase == SLOT_PAYLOAD) begin
      pointer <= pointer + 10'd1;
      beats_left <= beats_left - 6'd1;
    end
  end

  // Body read
  always_ff @(posedge clk) begin
    if (rst) begin
      exp_body_req <= 1'b0;
    end else begin
      exp_body_req <= issue && phase == SLOT_PAYLOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && phase == SLOT_PAYLOAD) begin
      exp_body_addr <= pointer[8:0];
    end
  end

  // Slot pipeline to the read data, stages 1 to 4
  logic [4:1]  slot_valid;
  slot_t       slot_kind [1:4];
  logic [31:0] slot_word_pipe [1:4];
  logic [4:1]  slot_bank;
  logic [4:1]  slot_final;
  logic [3:0]  slot_tail [1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[3:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    slot_kind[1] <= phase;
    slot_word_pipe[1] <= slot_word;
    slot_bank[1] <= pointer[0];
    slot_final[1] <= beats_left == '0;
    slot_tail[1] <= current.bytes_m1[3:0];
    for (int s = 2; s <= 4; s++) begin
      slot_kind[s] <= slot_kind[s - 1];
      slot_word_pipe[s] <= slot_word_pipe[s - 1];
      slot_bank[s] <= slot_bank[s - 1];
      slot_final[s] <= slot_final[s - 1];
      slot_tail[s] <= slot_tail[s - 1];
    end
  end

  // Stage 4: payload mask
  logic [127:0] body;
  logic [127:0] payload;

  assign body = slot_bank[4] ? body_rdata1 : body_rdata0;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      payload[8 * k +: 8] = (slot_final[4] && 4'(k) > slot_tail[4]) ? 8'h00 : body[8 * k +: 8];
    end
  end

  logic         masked_valid;
  slot_t        masked_kind;
  logic [127:0] masked_beat;
  logic [3:0]   masked_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      masked_valid <= 1'b0;
    end else begin
      masked_valid <= slot_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    masked_kind <= slot_kind[4];
    masked_tail <= slot_tail[4];
    case (slot_kind[4])
      SLOT_PAYLOAD: masked_beat <= payload;
      SLOT_CRC:     masked_beat <= '0;
      default:      masked_beat <= {4{slot_word_pipe[4]}};
    endcase
  end

  // Stage 5: CRC data term
  logic [15:0] data_term;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      data_term[i] = ^(masked_beat & CRC_DATA_ROWS[i]);
    end
  end

  logic         beat_valid;
  slot_t        beat_kind;
  logic [127:0] beat_body;
  logic [15:0]  beat_term;
  logic [15:0]  beat_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= masked_valid;
    end
  end

  // Tail flags only on the CRC beat
  always_ff @(posedge clk) begin
    beat_kind <= masked_kind;
    beat_body <= masked_beat;
    beat_term <= data_term;
    beat_tail <= (masked_kind == SLOT_CRC) ? 16'd1 << masked_tail : '0;
  end

  // Stage 6: CRC loop and CRC beat
  logic [15:0]       crc_state;
  logic [15:0]       state_term;
  logic [15:0][15:0] unwound;
  logic [15:0]       crc_value;
  logic [127:0]      beat;

  // Every byte count gets its own unwound value, and the tail flags pick one with an AND-OR, so
  // no decode of the count sits between crc_state and pkt_data.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      state_term[i] = ^(crc_state & CRC_STATE_ROWS[i]);
      crc_value[i] = 1'b0;
      for (int t = 0; t < 16; t++) begin
        unwound[t][i] = ^(crc_state & CRC_UNWIND_ROWS[t][i]);
        crc_value[i] = crc_value[i] || (beat_tail[t] && unwound[t][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_kind == SLOT_START) begin
      crc_state <= CRC_SEED;
    end else if (beat_valid && beat_kind == SLOT_PAYLOAD) begin
      crc_state <= state_term ^ beat_term;
    end
  end

  // The CRC beat's body is zero and every other beat's tail flags are zero, so an OR joins them
  // without a select on the kind.
  assign beat = beat_body | {112'd0, crc_value};

  // Output store and register
  logic [129:0] store [STORE];
  logic [2:0]   store_count;
  logic [2:0]   store_read;
  logic [2:0]   store_write;
  logic         output_free;
  logic         bypass;
  logic         store_push;
  logic         store_pop;

  // Seven entries, so the head is picked by a select that never reads past the end
  logic [129:0] store_head;

  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE; e++) begin
      store_head = store_head | ({130{store_read == 3'(e)}} & store[e]);
    end
  end

  assign output_free = !pkt_valid || take;
  assign bypass = output_free && store_count == '0;
  assign store_pop = output_free && store_count != '0;
  assign store_push = beat_valid && !bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid <= 1'b0;
      store_count <= '0;
      store_read <= '0;
      store_write <= '0;
    end else begin
      if (output_free) begin
        pkt_valid <= store_pop || beat_valid;
      end
      store_count <= store_count + 3'(store_push) - 3'(store_pop);
      if (store_pop) begin
        store_read <= (store_read == 3'(STORE - 1)) ? '0 : store_read + 3'd1;
      end
      if (store_push) begin
        store_write <= (store_write == 3'(STORE - 1)) ? '0 : store_write + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[store_write] <= {beat_kind == SLOT_START, beat_kind == SLOT_CRC, beat};
    end
    if (store_pop) begin
      {pkt_marker, pkt_last, pkt_data} <= store_head;
    end else if (bypass) begin
      {pkt_marker, pkt_last, pkt_data} <= {beat_kind == SLOT_START, beat_kind == SLOT_CRC, beat};
    end
  end

  // Busy from the next state, so that it rises with desc_head
  always_ff @(posedge clk) begin
    if (rst) begin
      exp_busy <= 1'b0;
    end else begin
      exp_busy <= claims_next != '0
               || take_descriptor
               || (current_valid && !finish)
               || outstanding_next != '0;
    end
  end

endmodule
