// Lane distributor
// Each cycle it takes a packet beat, a training beat or an idle beat of its own, scrambles each
// lane and writes the beat into the transmit FIFO on the next cycle. The source is held until the
// frame in progress ends, idles are made only between frames, and the ready outputs are set one
// cycle ahead from the FIFO fill plus the beats already on their way, which holds the fill to
// eight beats in training mode. While the FIFO restarts, the rest of the frame is taken and
// dropped.
module distributor (
  input  logic         clk,
  input  logic         rst,
  input  logic         txf_rst,
  input  logic         cfg_train_mode,
  input  logic [5:0]   cfg_idle_level,

  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [127:0] pkt_data,
  input  logic         pkt_marker,
  input  logic         pkt_last,

  input  logic         trn_valid,
  output logic         trn_ready,
  input  logic [127:0] trn_data,
  input  logic         trn_marker,
  input  logic         trn_last,

  output logic         txf_we,
  output logic [5:0]   txf_waddr,
  output logic [127:0] txf_wdata,
  output logic [6:0]   txf_wr_gray,
  output logic [1:0]   txf_wr_phase,
  input  logic [6:0]   txf_rd_gray,
  input  logic [1:0]   txf_rd_phase,
  output logic         txf_running,

  output logic         dist_drained,
  output logic         tx_packet_done
);

  import lane_code_pkg::*;

  // A beat taken in cycle c is written in c + 1, so the ready for c + 1 must leave room for the
  // fill, the beat in the write stage and the beat entering it. In training mode one more place
  // goes to the beat that refills the trainer's output register.
  localparam logic [7:0] NORMAL_LIMIT = 8'd63;
  localparam logic [7:0] TRAIN_LIMIT = 8'd6;

  localparam logic [31:0] ALIGN_WORD = {ALIGN_CODE, 8'h00};

  // Marker pattern in bits 31:5 of a lane word
  function automatic logic is_marker(input logic [31:5] word);
    return word[7:5] == 3'b000
        && (word[31:8] == START_CODE || word[31:8] == TRAIN_CODE
         || word[31:8] == FEEDBACK_CODE || word[31:8] == ALIGN_CODE);
  endfunction

  // Gray to binary in three XOR steps
  function automatic logic [6:0] gray_decode(input logic [6:0] gray);
    logic [6:0] binary;

    binary = gray;
    for (int span = 1; span < 7; span = span * 2) begin
      binary = binary ^ (binary >> span);
    end
    return binary;
  endfunction

  // Sign of mark less pointer, modulo 128
  function automatic logic read_past(input logic [6:0] mark, input logic [6:0] pointer);
    return mark[6] ^ pointer[6] ^ (mark[5:0] < pointer[5:0]);
  endfunction

  // FIFO write side
  logic       push;
  logic       full;
  logic [6:0] rd_gray_seen;
  logic       running;
  logic [6:0] fill;

  // The register accounting below keeps every push clear of a full FIFO
  /* verilator lint_off PINCONNECTEMPTY */
  fifo_wr_ctrl #(
    .AW (6)
  ) u_write (
    .clk         (clk),
    .rst         (txf_rst),
    .push        (push),
    .full        (full),
    .waddr       (txf_waddr),
    .fill        (fill),
    .running     (running),
    .wr_gray     (txf_wr_gray),
    .wr_phase    (txf_wr_phase),
    .wr_overflow  (),
    .rd_gray_seen (rd_gray_seen),
    .rd_gray      (txf_rd_gray),
    .rd_phase     (txf_rd_phase)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign txf_running = running;

  // Frame state
  logic in_frame;
  logic frame_train;
  logic discard;
  logic source_train;
  logic idle_ok;

  // Source selection
  logic         take_packet;
  logic         take_train;
  logic         take;
  logic         frame_last;
  logic         make_idle;
  logic         enter;
  logic         abandon;
  logic         source_marker;
  logic [127:0] source_data;

  assign take_packet = pkt_valid && pkt_ready;
  assign take_train = trn_valid && trn_ready;
  assign take = take_packet || take_train;
  assign make_idle = idle_ok && !(source_train ? trn_valid : pkt_valid);
  assign enter = (take && !discard) || make_idle;
  assign frame_last = source_train ? trn_last : pkt_last;
  assign source_marker = source_train ? trn_marker : pkt_marker;
  assign source_data = source_train ? trn_data : pkt_data;

  // A training frame that the trainer stops offering after TRAIN_MODE clears is closed here,
  // so that idles can resume.
  assign abandon = in_frame && frame_train && !cfg_train_mode && !trn_valid;

  // Next frame state and readies
  logic       in_frame_next;
  logic       frame_train_next;
  logic       discard_next;
  logic       source_train_next;
  logic       write_valid;
  logic [7:0] ahead;
  logic       train_ok;
  logic       normal_ok;
  logic       limit_ok;
  logic       open;

  assign in_frame_next = take ? !frame_last : (in_frame && !abandon);
  assign frame_train_next = (take && !in_frame) ? take_train : frame_train;
  assign discard_next = in_frame_next && (discard || !running);
  assign source_train_next = in_frame_next ? frame_train_next : cfg_train_mode;

  // Beats ahead of the next one taken: the fill, the write stage and the beat entering it. The
  // limits are compared both ways from registers, so the entering beat only picks the result.
  assign ahead = 8'(fill) + 8'(write_valid);
  assign train_ok = enter ? ahead < TRAIN_LIMIT : ahead <= TRAIN_LIMIT;
  assign normal_ok = enter ? ahead < NORMAL_LIMIT : ahead <= NORMAL_LIMIT;
  assign limit_ok = source_train_next ? train_ok : normal_ok;
  assign open = discard_next || (running && limit_ok);

  // Idle level
  // The beats ahead are below IDLE_LEVEL once the read pointer has passed a mark, the write
  // pointer plus the write stage less IDLE_LEVEL. The mark is registered from the pointer's next
  // value, with a second copy for an entering beat, to keep the synchronized read pointer down to
  // a decode and one compare. Wherever limit_ok holds, ahead plus the entering beat is at most 63,
  // and the 7-bit sign of the difference is exact.
  //
  // A write of IDLE_LEVEL reaches the mark one cycle late. The host cannot tell, because the
  // acknowledgement leaves several cycles after the write.
  logic [6:0] read_binary;
  logic [6:0] write_binary;
  logic [5:0] level;
  logic [6:0] level_base;
  logic [1:0] level_steps;
  logic [6:0] level_mark_q;
  logic [6:0] level_mark_enter_q;
  logic       below_level;

  // The decode takes the write control's own synchronized pointer. A second synchronizer on
  // txf_rd_gray could disagree with it by a step.
  assign read_binary = gray_decode(rd_gray_seen);
  assign below_level = enter ? read_past(level_mark_enter_q, read_binary)
                             : read_past(level_mark_q, read_binary);

  // The mark misses the pointer's return to zero in restart phase 0 for one cycle. We leave it,
  // because the FIFO cannot run again until its phase has stepped back up to 3.
  assign write_binary = gray_decode(txf_wr_gray);

  // Below 8 the FIFO would run dry before the reads are seen, so 0 to 7 act as 8 to 15
  assign level = {cfg_idle_level[5:4], cfg_idle_level[3] | ~|cfg_idle_level[5:4], cfg_idle_level[2:0]};
  assign level_base = write_binary - 7'(level);
  assign level_steps = 2'(push && !full) + 2'(!rst && enter);

  always_ff @(posedge clk) begin
    level_mark_q <= level_base + 7'(level_steps);
    level_mark_enter_q <= level_base + 7'(level_steps) + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      frame_train <= 1'b0;
      discard <= 1'b0;
      source_train <= 1'b0;
      pkt_ready <= 1'b0;
      trn_ready <= 1'b0;
      idle_ok <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      frame_train <= frame_train_next;
      discard <= discard_next;
      source_train <= source_train_next;
      pkt_ready <= !source_train_next && open;
      trn_ready <= source_train_next && open;
      idle_ok <= !in_frame_next && running && limit_ok && below_level;
    end
  end

  // Realignment after a restart
  // The beats lost in the FIFO leave the far end's descramblers behind, so the first idle beat
  // after a restart is ALIGN on every lane, which reseeds them all.
  logic realign;

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      realign <= 1'b1;
    end else if (enter && (make_idle || source_marker)) begin
      realign <= 1'b0;
    end
  end

  // Scramblers
  // The source word and the idle word are formed side by side, and the valid inputs only pick
  // one of them, to keep the valids off the lane logic.
  logic [30:0]  scrambler [4];
  logic [30:0]  scrambler_update [4];
  logic [127:0] word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] key;
      logic [31:0] idle_word;
      logic [30:0] idle_state;
      logic [31:0] source_word;
      logic [30:0] source_state;

      key = scrambler_key(scrambler[lane]);
      if (realign || is_marker(key[31:5])) begin
        idle_word = ALIGN_WORD;
        idle_state = lane_seed(lane);
      end else begin
        idle_word = key;
        idle_state = scrambler_next(scrambler[lane]);
      end

      if (source_marker) begin
        source_word = source_data[32 * lane +: 32];
        source_state = lane_seed(lane);
      end else if (source_train) begin
        source_word = source_data[32 * lane +: 32];
        source_state = scrambler[lane];
      end else begin
        source_word = source_data[32 * lane +: 32] ^ key;
        source_state = scrambler_next(scrambler[lane]);
      end

      word[32 * lane +: 32] = make_idle ? idle_word : source_word;
      scrambler_update[lane] = make_idle ? idle_state : source_state;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        scrambler[lane] <= lane_seed(lane);
      end else if (enter) begin
        scrambler[lane] <= scrambler_update[lane];
      end
    end
  end

  // Write stage
  logic write_packet;
  logic write_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= enter;
    end
  end

  always_ff @(posedge clk) begin
    txf_wdata <= word;
    write_packet <= take_packet;
    write_last <= frame_last;
  end

  // The write goes out from its register even while the FIFO restarts, when the control ignores
  // the push and the slot written is never published.
  logic written;

  assign push = write_valid;
  assign txf_we = write_valid;
  assign written = write_valid && running;

  // Packet accounting
  logic [6:0] beats_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_after <= 7'd64;
      dist_drained <= 1'b0;
      tx_packet_done <= 1'b0;
    end else begin
      if (written) begin
        if (write_packet) begin
          beats_after <= '0;
        end else if (beats_after != 7'd64) begin
          beats_after <= beats_after + 7'd1;
        end
      end
      dist_drained <= !(take_packet && !discard) && !(write_valid && write_packet)
                   && fill <= beats_after;
      tx_packet_done <= written && write_packet && write_last;
    end
  end

endmodule
