// Unit testbench of ingress: templates refused for room, the one wait of a held configuration packet, and stale echoes
`timescale 1ns / 1ps

// CASE 0 refuses a template behind which a configuration packet is held, CASE 1 refuses templates
// while the rings cannot drain, CASE 2 times the held packet's wait behind a packet at the parser,
// the drain and the echo, CASE 3 gives accesses an echo that already differs from the toggle, and
// CASE 4 checks that the transmit side takes the last lane enables after accesses on a stopped
// tx_clk. From REVISION 4 the toggle flips only on an echo equal to it.
module ingress_room_tb #(
  parameter int CASE = 0,
  parameter int REVISION = 4
);

  localparam int HELD  = 0;
  localparam int STUCK = 1;
  localparam int WAIT  = 2;
  localparam int ECHO  = 3;
  localparam int OWED  = 4;

  // A refusal's host error leaves a few cycles after its trigger, through the registered compare,
  // the refusal flag and the record register
  localparam int REFUSE_LATENCY = 8;

  // A timed-out acknowledgement leaves within DRAIN_TIMEOUT + 16 cycles of the take
  localparam int ACK_MARGIN = 16;

  // Status inputs
  logic [2:0]   train_state = 3'd0;
  logic [3:0]   train_timeouts = 4'd0;
  logic [15:0]  train_fb_count = 16'd0;
  logic [31:0]  eq_state = 32'd0;
  logic [15:0]  dropped_total = 16'd0;

  `include "ingress_ports.svh"

  always #0.5 clk = ~clk;

  int failures = 0;
  int checks = 0;
  int cycle = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures < 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  always @(posedge clk) begin
    reset_chain <= {reset_chain[1:0], reset_request};
    cycle <= cycle + 1;
  end

  // Memories, read latency 3
  logic [127:0] body_ram [2][256];
  logic [127:0] body_pipe [2][2];
  logic [127:0] body_rdata [2];
  logic [127:0] desc_ram [128];
  logic [127:0] desc_pipe [2];
  logic [127:0] desc_rdata;
  logic [127:0] pat_ram [256];

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic [7:0] a;
      a = (b == 0) ? body_addr0 : body_addr1;
      if (body_req[b] && body_we[b]) begin
        body_ram[b][a] <= (b == 0) ? body_wdata0 : body_wdata1;
      end
      body_pipe[b][0] <= body_ram[b][a];
      body_pipe[b][1] <= body_pipe[b][0];
      body_rdata[b]   <= body_pipe[b][1];
    end
    if (desc_req && desc_we) begin
      desc_ram[desc_addr] <= desc_wdata;
    end
    desc_pipe[0] <= desc_ram[desc_addr];
    desc_pipe[1] <= desc_pipe[0];
    desc_rdata   <= desc_pipe[1];
    if (pat_req && pat_we) begin
      pat_ram[pat_addr] <= pat_wdata;
    end
  end

  // Expected templates, in the order in which they must be played
  typedef struct {
    logic [9:0]   bytes_m1;
    logic [5:0]   tag;
    logic [2:0]   kind;
    logic [7:0]   repeats;
    logic [9:0]   start;
    logic [127:0] beats [$];
  } template_t;

  template_t  templates [$];
  logic [9:0] model_write_ptr = '0;
  logic [127:0] model_pattern [256];

  // Transmit FIFO writer: stopped for a restart or the core reset, running 12 cycles after
  logic writer_stop = 1'b0;
  int   writer_wait = 0;

  always @(posedge clk) begin
    if (rst || writer_stop) begin
      txf_running <= 1'b0;
      writer_wait <= 12;
    end else if (writer_wait > 0) begin
      writer_wait <= writer_wait - 1;
    end else begin
      txf_running <= 1'b1;
    end
  end

  // Expander: plays each written descriptor repeat + 1 times, one body beat a cycle, and frees
  // its body after the last play. Nothing is sent in training mode or while the writer is
  // stopped, and the bench can hold it on its own.
  bit expander_on = 1'b1;
  bit drain_block = 1'b0;
  int plays_done = 0;
  int descriptors_read = 0;

  typedef enum {EXP_IDLE, EXP_DESC, EXP_PLAY} exp_state_t;
  exp_state_t   exp_state = EXP_IDLE;
  int           desc_wait;
  template_t    current;
  int           play;
  int           beat;
  logic [127:0] expected_pipe [4];
  logic [3:0]   expected_valid = '0;
  logic [3:0]   expected_bank;
  bit           may_send;

  assign may_send = expander_on && !cfg_train_mode && txf_running;

  always @(posedge clk) begin
    exp_desc_req   <= 1'b0;
    exp_body_req   <= 1'b0;
    tx_packet_done <= 1'b0;
    dist_drained   <= !drain_block;

    expected_valid   <= {expected_valid[2:0], 1'b0};
    expected_pipe[1] <= expected_pipe[0];
    expected_pipe[2] <= expected_pipe[1];
    expected_pipe[3] <= expected_pipe[2];
    expected_bank    <= {expected_bank[2:0], 1'b0};
    if (expected_valid[3]) begin
      check(body_rdata[expected_bank[3]] == expected_pipe[3], "body beat read back differs");
    end

    if (rst) begin
      exp_state = EXP_IDLE;
      desc_head <= '0;
      body_free <= '0;
      exp_busy  <= 1'b0;
    end else begin
      case (exp_state)
        EXP_IDLE: begin
          if (may_send && desc_tail != desc_head) begin
            exp_desc_req  <= 1'b1;
            exp_desc_addr <= desc_head[6:0];
            desc_head     <= desc_head + 8'd1;
            exp_busy      <= 1'b1;
            desc_wait = 4;
            exp_state = EXP_DESC;
          end
        end
        EXP_DESC: begin
          desc_wait--;
          if (desc_wait == 0) begin
            descriptors_read++;
            if (templates.size() == 0) begin
              check(1'b0, $sformatf("descriptor %h with no template due", desc_rdata));
              exp_state = EXP_IDLE;
              exp_busy <= 1'b0;
            end else begin
              current = templates.pop_front();
              check(desc_rdata == {46'd0, current.start, current.repeats, 45'd0, current.kind, current.tag,
                                   current.bytes_m1},
                    $sformatf("descriptor %h, expected start %0d and tag %0d", desc_rdata, current.start,
                              current.tag));
              play = 0;
              beat = 0;
              exp_state = EXP_PLAY;
            end
          end
        end
        default: begin
          if (may_send) begin
            logic [9:0] pointer;
            pointer = current.start + 10'(beat);
            exp_body_req      <= 1'b1;
            exp_body_addr     <= pointer[8:0];
            expected_valid[0] <= 1'b1;
            expected_pipe[0]  <= current.beats[beat];
            expected_bank[0]  <= pointer[0];
            beat++;
            if (beat == current.beats.size()) begin
              beat = 0;
              play++;
              plays_done++;
              tx_packet_done <= 1'b1;
              if (play > int'(current.repeats)) begin
                body_free <= current.start + 10'(current.beats.size());
                exp_busy  <= 1'b0;
                exp_state = EXP_IDLE;
              end
            end
          end
        end
      endcase
    end
  end

  // Trainer reads of the pattern memory, which hold pattern writes off while they last
  bit trainer_hold = 1'b0;

  always @(posedge clk) begin
    trn_pat_req  <= trainer_hold;
    trn_pat_addr <= 8'hC0;
  end

  // Transmit side: the echo follows the toggle after some cycles, or stays where it is (-1). As
  // in the transmit lanes, the lane enables are taken at each edge that echoes a new toggle value.
  int          echo_delay = 6;
  logic [15:0] toggle_history = '0;
  logic [3:0]  lanes_taken = 4'hF;
  int          takes = 0;
  int          take_at = -1;

  always @(posedge clk) begin
    toggle_history <= {toggle_history[14:0], tx_cfg_toggle};
    if (echo_delay >= 0 && echo_delay < 16) begin
      tx_cfg_echo <= toggle_history[echo_delay];
      if (toggle_history[echo_delay] !== tx_cfg_echo) begin
        lanes_taken <= tx_cfg_lane_en;
        takes <= takes + 1;
        take_at <= cycle;
      end
    end
  end

  // The echo seen by the access under watch, for the toggle's latest flip: phase 1 once it has
  // shown the toggle's value from before that flip, and phase 2 once it has shown the other value
  // after that. Until the first flip the old value is the toggle's at the access. The phases
  // start again at a second flip, which from revision 4 follows the echo of an owed one.
  bit   echo_watch = 1'b0;
  logic echo_old;
  logic echo_toggle;
  int   echo_phase;
  int   echo_confirmed;

  always @(posedge clk) begin
    if (echo_watch) begin
      if (tx_cfg_toggle != echo_toggle) begin
        echo_old = echo_toggle;
        echo_toggle = tx_cfg_toggle;
        echo_phase = 0;
      end
      if (echo_phase == 0 && tx_cfg_echo == echo_old) begin
        echo_phase = 1;
      end else if (echo_phase == 1 && tx_cfg_echo != echo_old) begin
        echo_phase = 2;
        echo_confirmed = cycle;
      end
    end
  end

  // From revision 4 the toggle flips only on a synchronized echo equal to it, so the echo must
  // have equalled the toggle in the three cycles before each flip. A core reset clears the
  // toggle whatever the echo.
  bit         flip_watch = 1'b0;
  logic [2:0] echo_matched = '0;
  logic       toggle_seen = 1'b0;
  logic       reset_seen = 1'b1;

  always @(posedge clk) begin
    if (flip_watch && REVISION >= 4 && !reset_seen && tx_cfg_toggle !== toggle_seen) begin
      check(echo_matched == 3'b111, $sformatf("toggle flipped to %0d in cycle %0d on an echo that differed from it (matches %b)",
                                              tx_cfg_toggle, cycle - 1, echo_matched));
    end
    echo_matched <= {echo_matched[1:0], tx_cfg_echo === tx_cfg_toggle};
    toggle_seen  <= tx_cfg_toggle;
    reset_seen   <= rst;
  end

  // First cycle of the latest stretch in which the rings cannot drain, or -1
  int stuck_since = -1;

  always @(posedge clk) begin
    if (rst || !(cfg_train_mode || !txf_running)) begin
      stuck_since = -1;
    end else if (stuck_since < 0) begin
      stuck_since = cycle;
    end
  end

  // Records, with the cycle in which each one left
  typedef struct {
    int          at;
    logic [63:0] data;
  } record_t;

  record_t records [$];

  always @(posedge clk) begin
    if (host_rec_valid && !rst) begin
      records.push_back('{cycle, host_rec_data});
    end
  end

  // Host packets, each beat with the cycle in which it was taken
  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
  } beat_t;

  // The take cycles are also kept in beats_taken as they come, for a send in the background
  int beats_taken [$];

  task automatic send(input beat_t beats [$], output int taken [$]);
    beats_taken.delete();
    foreach (beats[i]) begin
      s_axis_tdata  = beats[i].data;
      s_axis_tkeep  = beats[i].keep;
      s_axis_tlast  = beats[i].last;
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (!s_axis_tready) begin
        @(posedge clk);
      end
      beats_taken.push_back(cycle);
      #0.1;
      s_axis_tvalid = 1'b0;
    end
    taken = beats_taken;
  endtask

  function automatic logic [127:0] junk();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A template of the given beats. One that is expected to be refused is neither queued for the
  // expander nor given room in the model's body ring.
  function automatic void make_template(input int count, input int repeats, input bit refused,
                                       output beat_t beats [$]);
    beat_t        b;
    template_t    t;
    logic [127:0] command;
    int           bytes;
    int           k;
    bytes = 16 * count - $urandom_range(0, 15);
    k = bytes - 16 * (count - 1);
    command = junk();
    command[127:120] = 8'h01;
    command[9:0]     = 10'(bytes - 1);
    command[31:24]   = 8'(repeats);
    t.bytes_m1 = command[9:0];
    t.tag      = command[15:10];
    t.kind     = command[18:16];
    t.repeats  = command[31:24];
    t.start    = model_write_ptr;
    beats.delete();
    b.data = command;
    b.keep = 16'($urandom);
    b.last = 1'b0;
    beats.push_back(b);
    for (int i = 0; i < count; i++) begin
      b.data = junk();
      b.keep = (i == count - 1) ? 16'(~(32'hFFFFFFFF << k)) : 16'hFFFF;
      b.last = i == count - 1;
      beats.push_back(b);
      t.beats.push_back(b.data);
    end
    if (!refused) begin
      templates.push_back(t);
      model_write_ptr = model_write_ptr + 10'(count);
    end
  endfunction

  task automatic send_template(input int count, input int repeats, input bit refused, output int taken [$]);
    beat_t beats [$];
    make_template(count, repeats, refused, beats);
    send(beats, taken);
  endtask

  // Pattern of one to three beats; with one beat it leaves room behind it in the input buffer
  task automatic send_pattern(input logic [7:0] start, input int count, output int taken [$]);
    beat_t beats [$];
    beat_t b;
    b.data = junk();
    b.data[127:120] = 8'h02;
    b.data[7:0] = start;
    b.keep = '1;
    b.last = 1'b0;
    beats.push_back(b);
    for (int i = 0; i < count; i++) begin
      b.data = junk();
      b.last = i == count - 1;
      beats.push_back(b);
      model_pattern[8'(start + 8'(i))] = b.data;
    end
    send(beats, taken);
  endtask

  typedef struct {
    logic [7:0]  tag;
    logic [3:0]  register;
    bit          write;
    logic [31:0] value;
    int          taken;
  } access_t;

  task automatic send_config(input logic [3:0] register, input bit write, input logic [31:0] value,
                             output access_t access);
    beat_t beats [$];
    beat_t b;
    int    taken [$];
    access.tag      = 8'($urandom);
    access.register = register;
    access.write    = write;
    access.value    = value;
    b.data = junk();
    b.data[127:120] = 8'h03;
    b.data[119:112] = access.tag;
    b.data[108]     = write;
    b.data[107:104] = register;
    b.data[31:0]    = value;
    b.keep = '1;
    b.last = 1'b1;
    beats.push_back(b);
    send(beats, taken);
    access.taken = taken[0];
  endtask

  // Records in order
  task automatic wait_records(input int n, input int limit, input string what);
    for (int i = 0; i < limit && records.size() < n; i++) begin
      cycles(1);
    end
    check(records.size() >= n, $sformatf("%s: %0d records, expected %0d", what, records.size(), n));
  endtask

  task automatic expect_refusal(input int earliest, input int latest, input string what);
    record_t r;
    wait_records(1, latest - cycle + 100, what);

    // Without the refusal every packet behind the template waits for ever
    if (records.size() == 0) begin
      $display("ingress_room_tb: %0d passed, %0d failed", checks - failures, failures);
      $fatal(1, "ingress_room_tb failed: %s: the template was not refused", what);
    end
    r = records.pop_front();
    check(r.data == {4'h5, 4'd4, 8'h01, 48'd0}, $sformatf("%s: record %h, expected a host error of cause 4", what,
                                                          r.data));
    check(r.at >= earliest && r.at <= latest, $sformatf("%s: host error in cycle %0d, expected %0d to %0d", what,
                                                        r.at, earliest, latest));
  endtask

  // The acknowledgement of an access, which leaves by latest and, with the timeout bit, not
  // before earliest
  task automatic expect_ack(input access_t access, input logic [31:0] value, input bit timeout,
                            input int earliest, input int latest, input string what);
    record_t r;
    wait_records(1, latest - cycle + 100, what);
    if (records.size() == 0) begin
      return;
    end
    r = records.pop_front();
    check(r.data == {4'h1, access.tag, access.register, access.write, timeout, 14'd0, value},
          $sformatf("%s: record %h, expected value %h and timeout bit %0d", what, r.data, value, timeout));
    check(r.at <= latest, $sformatf("%s: acknowledged %0d cycles after the take, bound %0d", what,
                                    r.at - access.taken, latest - access.taken));
    if (timeout) begin
      check(r.at >= earliest, $sformatf("%s: timed out %0d cycles after the take, not before %0d", what,
                                        r.at - access.taken, earliest - access.taken));
    end
  endtask

  task automatic access(input logic [3:0] register, input bit write, input logic [31:0] value,
                        input logic [31:0] expected, input string what);
    access_t a;
    send_config(register, write, value, a);
    expect_ack(a, expected, 1'b0, 0, a.taken + 2000, what);
  endtask

  // Everything queued played, and no record left over
  task automatic quiet(input string what);
    for (int i = 0; i < 20000 && (templates.size() != 0 || exp_state != EXP_IDLE); i++) begin
      cycles(1);
    end
    cycles(20);
    check(templates.size() == 0 && exp_state == EXP_IDLE, $sformatf("%s: %0d templates not played", what,
                                                                    templates.size()));
    check(records.size() == 0, $sformatf("%s: %0d records left over", what, records.size()));
    records.delete();
  endtask

  // Body ring in use by the model, and templates that fill it up to free_left places
  function automatic int body_used();
    return int'(10'(model_write_ptr - body_free));
  endfunction

  // Templates that fit are sent back to back, so that each command beat can meet the
  // descriptor write of the template before it. Every refusal among them is a failure. The
  // model then drops the refused template, which took no place in either ring, and the fill goes
  // on, so that the rest of the round still runs.
  typedef struct {
    int         taken;
    logic [9:0] start;
    int         count;
  } fill_t;

  int unexpected_refusals = 0;

  task automatic drop_refused(input fill_t sent [$], input string what);
    cycles(REFUSE_LATENCY);
    while (records.size() > 0) begin
      record_t r;
      int      index;
      r = records.pop_front();
      index = -1;
      foreach (sent[i]) begin
        if (sent[i].taken < r.at && sent[i].taken >= r.at - REFUSE_LATENCY) begin
          index = i;
        end
      end
      unexpected_refusals++;
      if (index >= 0) begin
        check(1'b0, $sformatf("%s: record %h in cycle %0d while sending templates with room (command beat taken in cycle %0d)",
                              what, r.data, r.at, sent[index].taken));
      end else begin
        check(1'b0, $sformatf("%s: record %h in cycle %0d while sending templates with room", what, r.data, r.at));
      end
      if (index < 0 || r.data[63:56] != 8'h54) begin
        $display("ingress_room_tb: %0d passed, %0d failed", checks - failures, failures);
        $fatal(1, "ingress_room_tb failed: %s: the model cannot follow record %h", what, r.data);
      end
      for (int t = templates.size() - 1; t >= 0; t--) begin
        if (templates[t].start == sent[index].start) begin
          templates.delete(t);
          break;
        end else begin
          templates[t].start = templates[t].start - 10'(sent[index].count);
        end
      end
      model_write_ptr = model_write_ptr - 10'(sent[index].count);
      for (int i = index + 1; i < sent.size(); i++) begin
        sent[i].start = sent[i].start - 10'(sent[index].count);
      end
      sent.delete(index);
    end
  endtask

  task automatic fill_body(input int free_left, input string what);
    while (512 - body_used() > free_left) begin
      fill_t sent [$];
      while (512 - body_used() > free_left) begin
        int    room;
        int    taken [$];
        fill_t f;
        room = 512 - body_used() - free_left;
        f.start = model_write_ptr;
        f.count = room > 64 ? $urandom_range(20, 64) : room;
        send_template(f.count, 0, 1'b0, taken);
        f.taken = taken[0];
        sent.push_back(f);
      end
      drop_refused(sent, what);
    end
  endtask

  task automatic fill_descriptors(input string what);
    while (templates.size() < 128) begin
      fill_t sent [$];
      while (templates.size() < 128) begin
        int    taken [$];
        fill_t f;
        f.start = model_write_ptr;
        f.count = 1;
        send_template(1, $urandom_range(0, 1), 1'b0, taken);
        f.taken = taken[0];
        sent.push_back(f);
      end
      drop_refused(sent, what);
    end
  endtask

  // The echo has settled once it has equalled the toggle for eight cycles in a row, because from
  // revision 4 an owed flip is made three cycles after the echo arrives.
  task automatic echo_settled();
    int run;
    run = 0;
    while (run < 8) begin
      cycles(1);
      run = tx_cfg_echo === tx_cfg_toggle ? run + 1 : 0;
    end
  endtask

  task automatic release_echo();
    echo_delay = 6;
    echo_settled();
  endtask

  // The transmit side stops answering once it has answered the last toggle
  task automatic freeze_echo();
    echo_settled();
    echo_delay = -1;
  endtask

  // A release with the cycle and the count of takes at which it came
  int released_at = -1;
  int takes_released = 0;

  task automatic release_now(input int delay);
    echo_delay = delay;
    released_at = cycle;
    takes_released = takes;
  endtask

  logic [31:0] scratch = '0;
  logic [15:0] drain_timeout = 16'hFFFF;
  int          refusals = 0;
  int          timeouts = 0;

  task automatic set_drain_timeout(input int limit);
    access(4'd6, 1'b1, 32'(limit), 32'(limit), "DRAIN_TIMEOUT");
    drain_timeout = 16'(limit);
  endtask

  // Names for the reports, as strings, since a choice between literals of two lengths would be
  // padded to the longer one
  string held_names [3] = '{"expander held", "training mode", "writer stopped"};
  string cause_names [2] = '{"training mode", "writer stopped"};
  string ring_names [2] = '{"body ring", "descriptor ring"};

  // A template whose last beat finds no room, with a configuration packet held behind it and
  // more packets behind that. Kind 0 holds the expander, 1 is training mode, 2 stops the
  // transmit FIFO's writer half a wait before the packet, so that the count of the stuck rings
  // would run out first if the held packet did not decide. Access 0 writes SCRATCH, 1 reads it,
  // 2 writes DRAIN_TIMEOUT lower and 3 higher.
  task automatic held_round(input int round, input int kind, input int which);
    int          limit;
    int          new_limit;
    int          room;
    int          fitting;
    int          taken [$];
    int          stuck_from;
    access_t     held;
    access_t     behind [$];
    beat_t       refused_beats [$];
    logic [31:0] value;
    logic [31:0] expected;
    string       what;

    limit = $urandom_range(1000, 1300);
    room = $urandom_range(0, 40);
    fitting = $urandom_range(1, room > 0 ? room : 1);
    what = $sformatf("round %0d (%s)", round, held_names[kind]);
    set_drain_timeout(limit);
    if (kind == 1) begin
      access(4'd0, 1'b1, 32'hF1, 32'hF1, "TRAIN_MODE on");
    end else begin
      expander_on = 1'b0;
    end
    fill_body(room, what);
    check(body_used() == 512 - room, $sformatf("%s: body ring at %0d", what, body_used()));
    make_template(room + 1, 0, 1'b1, refused_beats);
    send(refused_beats, taken);
    if (kind == 2) begin
      writer_stop = 1'b1;
      cycles(limit / 2);
    end
    stuck_from = stuck_since;

    case (which)
      0: value = $urandom;
      1: value = 32'd0;
      2: value = 32'($urandom_range(800, limit - 1));
      default: value = 32'($urandom_range(limit + 1, 2 * limit));
    endcase
    new_limit = which >= 2 ? int'(value) : limit;
    send_config(which >= 2 ? 4'd6 : 4'd14, which != 1, value, held);
    if (stuck_from >= 0) begin
      check(held.taken < stuck_from + limit - 20, $sformatf("%s: packet held too late for the test", what));
    end

    // Behind it: a pattern, a template with room and a read of SCRATCH, after a write that ends
    // training mode where it is on
    fork
      begin
        int      pattern_taken [$];
        int      template_taken [$];
        access_t a;
        send_pattern(8'h40 + 8'(round), 1, pattern_taken);
        if (room > 0) begin
          send_template(fitting, 0, 1'b0, template_taken);
        end
        if (kind == 1) begin
          send_config(4'd0, 1'b1, 32'hF0, a);
          behind.push_back(a);
        end
        send_config(4'd14, 1'b0, 32'd0, a);
        behind.push_back(a);
      end
    join_none

    expect_refusal(held.taken + limit, held.taken + limit + REFUSE_LATENCY, $sformatf("%s, refusal", what));
    refusals++;
    expected = which == 1 ? scratch : value;
    if (which == 0) begin
      scratch = value;
    end
    if (which >= 2) begin
      drain_timeout = 16'(value);
    end
    expect_ack(held, expected, 1'b1, held.taken + (limit < new_limit ? limit : new_limit),
               held.taken + (limit > new_limit ? limit : new_limit) + ACK_MARGIN, $sformatf("%s, held packet", what));
    timeouts++;

    // The rings drain again, and the packets behind go on in order
    expander_on = 1'b1;
    writer_stop = 1'b0;
    wait fork;
    foreach (behind[i]) begin
      expect_ack(behind[i], behind[i].register == 4'd0 ? 32'hF0 : scratch, 1'b0, 0, behind[i].taken + 1200,
                 $sformatf("%s, packet behind", what));
    end
    quiet(what);
  endtask

  // A template refused while the rings cannot drain, with no configuration packet held. Cause 0
  // is training mode and 1 the stopped writer; ring 0 is the body ring and 1 the descriptors.
  // With wait_first the template waits for room while the rings can still drain, and the count
  // starts only afterwards.
  task automatic stuck_round(input int round, input int cause, input int ring, input bit wait_first);
    int      limit;
    int      room;
    int      count;
    int      wait_beat;
    int      earliest;
    int      taken [$];
    beat_t   refused_beats [$];
    access_t read;
    string   what;

    limit = wait_first ? $urandom_range(100, 300) : $urandom_range(100, 900);
    room = ring == 0 ? $urandom_range(0, 30) : 0;
    what = $sformatf("round %0d (%s, %s)", round, cause_names[cause], ring_names[ring]);
    if (wait_first) what = $sformatf("round %0d (%s, %s, waiting first)", round, cause_names[cause], ring_names[ring]);
    set_drain_timeout(limit);
    if (wait_first) begin
      expander_on = 1'b0;
    end else if (cause == 0) begin
      access(4'd0, 1'b1, 32'hF1, 32'hF1, "TRAIN_MODE on");
    end else begin
      writer_stop = 1'b1;
    end
    if (ring == 0) begin
      fill_body(room, what);
      count = room + 1 + $urandom_range(0, 4);
      wait_beat = room + 1;
    end else begin
      fill_descriptors(what);
      count = $urandom_range(1, 6);
      wait_beat = 0;
    end
    cycles(3);

    // The template is sent in the background, since its beats stop behind the one without room
    make_template(count, $urandom_range(0, 1), 1'b1, refused_beats);
    beats_taken.delete();
    fork
      send(refused_beats, taken);
    join_none
    while (beats_taken.size() <= wait_beat) begin
      cycles(1);
    end

    // While the rings can drain, no count runs out
    if (wait_first) begin
      cycles(2 * limit);
      check(records.size() == 0, $sformatf("%s: refused while the rings could drain", what));
      writer_stop = 1'b1;
      cycles(2);
    end
    earliest = stuck_since + limit > beats_taken[wait_beat] ? stuck_since + limit : beats_taken[wait_beat];
    expect_refusal(earliest, earliest + REFUSE_LATENCY, $sformatf("%s, refusal", what));
    refusals++;
    wait fork;

    // Once the count has run out, the next template without room is refused at once
    make_template(ring == 0 ? room + 1 : 1, 0, 1'b1, refused_beats);
    send(refused_beats, taken);
    expect_refusal(taken[wait_beat], taken[wait_beat] + REFUSE_LATENCY, $sformatf("%s, second refusal", what));
    refusals++;

    // A template that fits is still taken, and a read behind it waits for the drain only
    // outside training mode
    if (room > 0) begin
      send_template($urandom_range(1, room), 0, 1'b0, taken);
    end
    send_config(4'd14, 1'b0, 32'd0, read);
    if (cause == 0 && !wait_first) begin
      expect_ack(read, scratch, 1'b0, 0, read.taken + 40, $sformatf("%s, read in training mode", what));
      access(4'd0, 1'b1, 32'hF0, 32'hF0, "TRAIN_MODE off");
    end else begin
      expect_ack(read, scratch, 1'b1, read.taken + limit, read.taken + limit + ACK_MARGIN,
                 $sformatf("%s, read with the writer stopped", what));
      timeouts++;
      writer_stop = 1'b0;
    end
    expander_on = 1'b1;
    quiet(what);
  endtask

  // The held packet's wait from the take, behind a pattern beat that the trainer's reads hold
  // for a while, the drain and the echo. Kind 0 never drains, 1 drains and is never echoed, 2
  // drains and is echoed in time, 3 writes a lower DRAIN_TIMEOUT and 4 a higher one and are
  // never echoed, and 5 waits for a status entry for longer than the timeout.
  task automatic wait_round(input int round, input int kind);
    int          limit;
    int          behind_parser;
    int          drain_after;
    int          drain_at;
    int          credit_after;
    int          earliest;
    int          latest;
    int          taken [$];
    bit          timeout;
    logic [3:0]  register;
    logic [31:0] value;
    logic [31:0] expected;
    access_t     held;
    string       what;

    limit = $urandom_range(80, 300);
    behind_parser = kind == 5 ? 0 : $urandom_range(limit / 8, limit / 4);
    drain_after = $urandom_range(limit / 2, kind == 2 ? limit - 40 : 3 * limit / 4);
    credit_after = limit + $urandom_range(10, limit);
    what = $sformatf("round %0d (kind %0d, DRAIN_TIMEOUT %0d)", round, kind, limit);
    set_drain_timeout(limit);
    register = 4'd14;
    value = $urandom;
    if (kind == 3) begin
      register = 4'd6;
      value = 32'($urandom_range(limit / 4, drain_after - 1));
    end else if (kind == 4) begin
      register = 4'd6;
      value = 32'($urandom_range(limit + 20, 2 * limit));
    end
    if (kind == 1 || kind == 3 || kind == 4) begin
      freeze_echo();
    end
    if (kind == 0 || kind == 1 || kind >= 3) begin
      drain_block = 1'b1;
    end
    if (kind == 5) begin
      ack_credit = 1'b0;
    end

    // A one-beat pattern at the head leaves room for the packet behind it
    if (behind_parser > 0) begin
      trainer_hold = 1'b1;
      cycles(2);
      send_pattern(8'h80 + 8'(round), 1, taken);
    end
    send_config(register, 1'b1, value, held);
    drain_at = held.taken + drain_after;
    fork
      begin
        cycles(behind_parser);
        trainer_hold = 1'b0;
      end
      begin
        if (kind != 0) begin
          while (cycle < drain_at) begin
            cycles(1);
          end
          drain_block = 1'b0;
        end
      end
      begin
        if (kind == 5) begin
          cycles(credit_after);
          ack_credit = 1'b1;
        end
      end
    join_none

    expected = value;
    timeout = kind != 2 && kind != 5;
    earliest = held.taken + limit;
    latest = held.taken + limit + ACK_MARGIN;
    if (kind == 2) begin
      latest = held.taken + limit;
    end else if (kind == 3) begin
      earliest = held.taken + int'(value);
    end else if (kind == 4) begin
      latest = held.taken + int'(value) + ACK_MARGIN;
    end else if (kind == 5) begin
      latest = held.taken + 3 * limit;
    end
    expect_ack(held, expected, timeout, earliest, latest, what);
    if (timeout) begin
      timeouts++;
    end
    if (register == 4'd6) begin
      drain_timeout = 16'(value);
    end else begin
      scratch = value;
    end
    wait fork;
    drain_block = 1'b0;
    release_echo();
    quiet(what);
  endtask

  // Release of a frozen echo while an access waits
  localparam int RELEASE_DRAIN  = 0;
  localparam int RELEASE_EARLY  = 1;
  localparam int RELEASE_LATE   = 2;
  localparam int RELEASE_NEVER  = 3;
  localparam int ECHO_FOLLOWING = 4;
  localparam int RELEASE_WAIT   = 5;

  string release_names [6] = '{"released in the drain", "released early", "released late", "frozen",
                               "following", "released in the wait"};
  string echo_names [2] = '{"timed out", "core reset"};

  // An echo that shows the toggle's old value and then the new one confirms the access, which is
  // then acknowledged within a few cycles. Without that the access times out. The echo is
  // released in the drain, within its delay after the toggle flips (so that it still shows the
  // old value first), well after the flip, or never, at a random point in the first half of the
  // wait, or it already follows the toggle.
  localparam int CONFIRM_LATENCY = 8;

  // The toggle flips about ten cycles after the take when the echo equals it. From revision 4 a
  // flip that is owed waits for the echo, so an early or late release is timed from this many
  // cycles after the take if the toggle has not flipped by then.
  localparam int FLIP_BOUND = 40;

  task automatic echo_access(input logic [3:0] register, input logic [31:0] value, input logic [31:0] expected,
                             input int release_kind, input string what, output bit timeout);
    int      delay;
    int      latest;
    bit      confirmed_early;
    bit      confirmed_late;
    access_t a;
    record_t r;

    // The toggle must have stood still for the whole echo delay, so that the echo shows no
    // earlier flip on its release
    cycles(20);
    delay = $urandom_range(3, 15);
    if (release_kind == ECHO_FOLLOWING) begin
      echo_delay = delay;
    end
    echo_old = tx_cfg_toggle;
    echo_toggle = tx_cfg_toggle;
    echo_phase = 0;
    echo_watch = 1'b1;
    timeout = 1'b1;
    if (release_kind == RELEASE_DRAIN) begin
      drain_block = 1'b1;
    end
    send_config(register, 1'b1, value, a);
    fork
      begin
        if (release_kind == RELEASE_DRAIN) begin
          cycles($urandom_range(10, 60));
          release_now(delay);
          cycles(delay + $urandom_range(5, 30));
          drain_block = 1'b0;
        end else if (release_kind == RELEASE_EARLY || release_kind == RELEASE_LATE) begin
          while (tx_cfg_toggle == echo_old && cycle < a.taken + FLIP_BOUND) begin
            cycles(1);
          end
          cycles(release_kind == RELEASE_EARLY ? $urandom_range(0, delay - 2) : $urandom_range(delay + 2, delay + 40));
          release_now(delay);
        end else if (release_kind == RELEASE_WAIT) begin
          cycles($urandom_range(2, drain_timeout > 600 ? 300 : int'(drain_timeout) / 2));
          release_now(delay);
        end
      end
    join_none

    latest = a.taken + int'(drain_timeout) + ACK_MARGIN;
    wait_records(1, latest - cycle + 100, what);
    wait fork;
    echo_watch = 1'b0;
    if (records.size() == 0) begin
      return;
    end
    r = records.pop_front();
    timeout = r.data[46];
    check(r.data == {4'h1, a.tag, register, 1'b1, timeout, 14'd0, expected},
          $sformatf("%s: record %h, expected value %h", what, r.data, expected));
    if (!timeout) begin
      check(echo_phase == 2 && echo_confirmed < r.at,
            $sformatf("%s: acknowledged without the timeout bit %0d cycles after the take, before the echo had shown %0d and then %0d",
                      what, r.at - a.taken, echo_old, !echo_old));
    end

    // Near the end of the wait either outcome is right
    confirmed_early = echo_phase == 2 && echo_confirmed < a.taken + int'(drain_timeout) - 2 * CONFIRM_LATENCY;
    confirmed_late = echo_phase != 2 || echo_confirmed >= a.taken + int'(drain_timeout);
    if (confirmed_early) begin
      check(!timeout && r.at <= echo_confirmed + CONFIRM_LATENCY,
            $sformatf("%s: echo confirmed %0d cycles after the take, acknowledged %0d cycles after it with timeout bit %0d",
                      what, echo_confirmed - a.taken, r.at - a.taken, timeout));
    end else if (confirmed_late) begin
      check(timeout && r.at >= a.taken + int'(drain_timeout) && r.at <= latest,
            $sformatf("%s: no echo confirmed, acknowledged %0d cycles after the take with timeout bit %0d, expected %0d to %0d with it",
                      what, r.at - a.taken, timeout, drain_timeout, int'(drain_timeout) + ACK_MARGIN));
    end
    if (timeout) begin
      timeouts++;
    end
  endtask

  task automatic core_reset();
    reset_request = 1'b1;
    cycles(4);
    reset_request = 1'b0;
    while (rst || rst_port) begin
      cycles(1);
    end
    templates.delete();
    records.delete();
    model_write_ptr = '0;
    scratch = '0;
    drain_timeout = 16'hFFFF;
    cycles(4);
  endtask

  // Kinds 0 to 3 time out two or three accesses on a frozen echo, so that the echo differs from
  // the toggle before the second, and then release it for one more access as release_names
  // tells. Kinds 4 to 7 reset the core with the echo frozen at 1 after an odd number of
  // accesses, as with tx_clk stopped, and write CTRL with the echo released in the same ways.
  // Normal accesses with the echo following close every round.
  task automatic echo_round(input int round, input int kind);
    int          release_kind;
    bit          timeout;
    logic [31:0] value;
    string       what;

    release_kind = kind % 4;
    what = $sformatf("round %0d (%s, %s)", round, echo_names[kind / 4], release_names[release_kind]);
    release_echo();
    set_drain_timeout($urandom_range(150, 400));

    if (kind < 4) begin
      int count;
      count = $urandom_range(2, 3);
      freeze_echo();
      for (int i = 0; i < count; i++) begin
        value = $urandom;
        echo_access(4'd14, value, value, RELEASE_NEVER, $sformatf("%s, frozen access %0d", what, i + 1), timeout);
        scratch = value;
      end
      value = $urandom;
      echo_access(4'd14, value, value, release_kind, $sformatf("%s, access %0d", what, count + 1), timeout);
      scratch = value;
    end else begin
      if (!tx_cfg_toggle) begin
        access(4'd14, 1'b0, 32'd0, scratch, $sformatf("%s, read before the reset", what));
      end
      freeze_echo();
      check(tx_cfg_toggle && tx_cfg_echo, $sformatf("%s: toggle %0d and echo %0d before the reset", what, tx_cfg_toggle,
                                                   tx_cfg_echo));
      quiet(what);
      core_reset();
      check(!tx_cfg_toggle && tx_cfg_echo, $sformatf("%s: toggle %0d and echo %0d after the reset", what, tx_cfg_toggle,
                                                    tx_cfg_echo));
      value = $urandom;
      value[0] = 1'b0;
      echo_access(4'd0, value, {24'd0, value[7:4], 4'd0}, release_kind, $sformatf("%s, CTRL write", what), timeout);
    end

    release_echo();
    for (int i = 0; i < 2; i++) begin
      value = $urandom;
      echo_access(4'd14, value, value, ECHO_FOLLOWING, $sformatf("%s, echo following %0d", what, i + 1), timeout);
      scratch = value;
    end
    quiet(what);
  endtask

  // Accesses while tx_clk is stopped, after which the transmit side must hold the lane enables of
  // the last CTRL write. Kind 0 times out two or four accesses on a frozen echo and kind 1 one or
  // three, with at least one CTRL write of new enables among them, and the echo is released after
  // the last. Kind 2 times out one access and releases the echo in the wait of a CTRL write after
  // it. Kind 3 resets the core with the echo frozen at 1 and releases it in the wait of a CTRL
  // write. Where an access found the echo differing from the toggle, the flip it owes is made
  // after the release, so the transmit side takes the enables twice, and once otherwise.
  // Two echo delays of up to 15 cycles, the synchronizer and the flip fit in TAKE_BOUND.
  localparam int TAKE_BOUND = 48;

  string owed_names [4] = '{"even count", "odd count", "released in the second access", "core reset"};

  task automatic owed_round(input int round, input int kind);
    int          count;
    int          write_at;
    int          release_kind;
    int          expected_takes;
    int          takes_settled;
    bit          timeout;
    logic        toggle_settled;
    logic [3:0]  lanes_before;
    logic [3:0]  lanes_written;
    logic [31:0] value;
    string       what;

    what = $sformatf("round %0d (%s)", round, owed_names[kind]);
    release_echo();
    set_drain_timeout($urandom_range(150, 400));
    lanes_before = lanes_taken;
    lanes_written = lanes_before;

    // Echo frozen as with tx_clk stopped
    if (kind == 3) begin
      if (!tx_cfg_toggle) begin
        access(4'd14, 1'b0, 32'd0, scratch, $sformatf("%s, read before the reset", what));
      end
      freeze_echo();
      quiet(what);
      core_reset();
      check(!tx_cfg_toggle && tx_cfg_echo, $sformatf("%s: toggle %0d and echo %0d after the reset", what, tx_cfg_toggle,
                                                    tx_cfg_echo));
      count = 1;
      expected_takes = 2;
    end else begin
      freeze_echo();
      case (kind)
        0:       count = 2 * $urandom_range(1, 2);
        1:       count = 2 * $urandom_range(0, 1) + 1;
        default: count = 2;
      endcase
      expected_takes = count > 1 ? 2 : 1;
    end
    write_at = kind >= 2 ? count - 1 : $urandom_range(0, count - 1);

    for (int i = 0; i < count; i++) begin
      string access_what;
      release_kind = kind >= 2 && i == count - 1 ? RELEASE_WAIT : RELEASE_NEVER;
      if (i == write_at || $urandom_range(0, 2) == 0) begin
        value = $urandom;
        value[0] = 1'b0;
        value[7:4] = lanes_before ^ 4'($urandom_range(1, 15));
        lanes_written = value[7:4];
        access_what = $sformatf("%s, CTRL write of %h, access %0d of %0d", what, value[7:4], i + 1, count);
        echo_access(4'd0, value, {24'd0, value[7:4], 4'd0}, release_kind, access_what, timeout);
      end else begin
        value = $urandom;
        access_what = $sformatf("%s, SCRATCH write, access %0d of %0d", what, i + 1, count);
        echo_access(4'd14, value, value, release_kind, access_what, timeout);
        scratch = value;
      end
      check(timeout == (release_kind == RELEASE_NEVER),
            $sformatf("%s: timeout bit %0d, %s", access_what, timeout, release_names[release_kind]));
    end

    // The transmit side after the release
    if (kind < 2) begin
      cycles($urandom_range(0, 40));
      release_now($urandom_range(3, 15));
    end
    while (cycle < released_at + TAKE_BOUND) begin
      cycles(1);
    end
    check(lanes_taken == lanes_written,
          $sformatf("%s: transmit side holds lane enables %h %0d cycles after the release, TX_LANE_EN written %h",
                    what, lanes_taken, cycle - released_at, lanes_written));
    check(takes - takes_released == expected_takes,
          $sformatf("%s: transmit side took the lane enables %0d times after the release, expected %0d", what,
                    takes - takes_released, expected_takes));
    check(take_at <= released_at + TAKE_BOUND,
          $sformatf("%s: transmit side took the lane enables %0d cycles after the release, bound %0d", what,
                    take_at - released_at, TAKE_BOUND));
    check(tx_cfg_echo == tx_cfg_toggle, $sformatf("%s: echo %0d and toggle %0d %0d cycles after the release", what,
                                                  tx_cfg_echo, tx_cfg_toggle, cycle - released_at));

    // Nothing left owed
    toggle_settled = tx_cfg_toggle;
    takes_settled = takes;
    cycles(TAKE_BOUND);
    check(tx_cfg_toggle == toggle_settled && takes == takes_settled,
          $sformatf("%s: toggle flipped %0d cycles after the release", what, cycle - released_at));

    // Normal accesses with the echo following
    release_echo();
    value = $urandom;
    value[0] = 1'b0;
    echo_access(4'd0, value, {24'd0, value[7:4], 4'd0}, ECHO_FOLLOWING, $sformatf("%s, CTRL write after", what),
                timeout);
    check(!timeout && lanes_taken == value[7:4],
          $sformatf("%s: CTRL write of %h after the round, timeout bit %0d, transmit side holds %h", what, value[7:4],
                    timeout, lanes_taken));
    value = $urandom;
    echo_access(4'd14, value, value, ECHO_FOLLOWING, $sformatf("%s, SCRATCH write after", what), timeout);
    check(!timeout, $sformatf("%s: SCRATCH write after the round timed out", what));
    scratch = value;
    quiet(what);
  endtask

  initial begin
    int seed;
    int taken [$];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int a = 0; a < 256; a++) begin
      pat_ram[a] = '0;
      model_pattern[a] = '0;
    end
    cycles(4);
    reset_request = 1'b0;
    while (rst || rst_port || !txf_running) begin
      cycles(1);
    end
    cycles(4);
    flip_watch = 1'b1;

    // Templates that fit are played in order
    for (int i = 0; i < 10; i++) begin
      send_template($urandom_range(1, 64), $urandom_range(0, 2), 1'b0, taken);
    end
    quiet("start");

    if (CASE == HELD) begin
      for (int round = 0; round < 6; round++) begin
        held_round(round, round % 3, (round + seed) % 4);
      end
    end else if (CASE == STUCK) begin
      for (int round = 0; round < 8; round++) begin
        int cause;
        int ring;
        bit wait_first;
        cause = round % 2;
        ring = (round / 2) % 2;
        wait_first = cause == 1 && round >= 4;
        stuck_round(round, cause, ring, wait_first);
      end
    end else if (CASE == WAIT) begin
      for (int round = 0; round < 12; round++) begin
        wait_round(round, (round + seed) % 6);
      end
    end else if (CASE == ECHO) begin
      for (int round = 0; round < 8; round++) begin
        echo_round(round, (round + seed) % 8);
      end
    end else if (CASE == OWED) begin
      for (int round = 0; round < 8; round++) begin
        owed_round(round, (round + seed) % 4);
      end
    end

    // The whole body ring is free after the refusals, and patterns hold what was written
    expander_on = 1'b0;
    fill_body(0, "full ring");
    check(body_used() == 512, $sformatf("body ring at %0d after the refusals", body_used()));
    expander_on = 1'b1;
    quiet("ring after the refusals");
    for (int a = 0; a < 256; a++) begin
      check(pat_ram[a] == model_pattern[a], $sformatf("pattern word %0d", a));
    end

    $display("ingress_room_tb: case %0d, %0d refusals, %0d timeouts, %0d plays, %0d templates with room refused",
             CASE, refusals, timeouts, plays_done, unexpected_refusals);
    $display("ingress_room_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "ingress_room_tb failed");
    end
    $display("ingress_room_tb PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "ingress_room_tb watchdog");
  end

endmodule
