// Unit testbench of ingress
`timescale 1ns / 1ps

// REVISION sets ID's version field, which is 1 for release 1.5, 3 for release 1.6 and 4 after it
module ingress_tb #(
  parameter int REVISION = 3
);

  // Status inputs, at values that the register reads can tell apart
  logic [2:0]   train_state = 3'd2;
  logic [3:0]   train_timeouts = 4'd3;
  logic [15:0]  train_fb_count = 16'h1234;
  logic [31:0]  eq_state = 32'h0A0B0C0D;
  logic [15:0]  dropped_total = 16'd77;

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

  // Read ports pass straight through, and no write shares a cycle with a read of its memory
  always @(posedge clk) begin
    if (!rst) begin
      if (exp_body_req) begin
        check(body_req[exp_body_addr[0]] && !body_we[exp_body_addr[0]], "expander read not granted");
        check((exp_body_addr[0] ? body_addr1 : body_addr0) == exp_body_addr[8:1], "expander read address");
      end
      if (exp_desc_req) begin
        check(desc_req && !desc_we && desc_addr == exp_desc_addr, "descriptor read not granted");
      end
      if (trn_pat_req) begin
        check(pat_req && !pat_we && pat_addr == trn_pat_addr, "pattern read not granted");
      end
    end
  end

  // Expected templates, in the order the host sent them
  typedef struct {
    logic [9:0]   bytes_m1;
    logic [5:0]   tag;
    logic [2:0]   kind;
    logic [7:0]   repeats;
    logic [9:0]   start;
    logic [127:0] beats [$];
  } template_t;

  template_t templates [$];
  logic [9:0] model_write_ptr = '0;
  logic [127:0] model_pattern [256];

  // Expander: takes each written descriptor, plays it repeat + 1 times and then frees its body
  bit   expander_on = 1'b1;
  int   read_percent = 56;
  int   plays_done = 0;
  int   beats_checked = 0;
  int   drained_hold = 0;

  typedef enum {EXP_IDLE, EXP_DESC, EXP_PLAY} exp_state_t;
  exp_state_t exp_state = EXP_IDLE;
  int         desc_wait;
  template_t  current;
  int         play;
  int         beat;
  logic [127:0] expected_pipe [4];
  logic [3:0]   expected_valid = '0;
  logic [3:0]   expected_bank;

  always @(posedge clk) begin
    exp_desc_req   <= 1'b0;
    exp_body_req   <= 1'b0;
    tx_packet_done <= 1'b0;

    // Body beats come back three cycles after the read
    expected_valid <= {expected_valid[2:0], 1'b0};
    expected_pipe[1] <= expected_pipe[0];
    expected_pipe[2] <= expected_pipe[1];
    expected_pipe[3] <= expected_pipe[2];
    expected_bank <= {expected_bank[2:0], 1'b0};
    if (expected_valid[3]) begin
      check(body_rdata[expected_bank[3]] == expected_pipe[3], "body beat read back differs");
      beats_checked++;
    end

    if (drained_hold > 0) begin
      drained_hold--;
      dist_drained <= 1'b0;
    end else begin
      dist_drained <= 1'b1;
    end

    if (rst) begin
      exp_state = EXP_IDLE;
      desc_head <= '0;
      body_free <= '0;
      exp_busy <= 1'b0;
    end else begin
      case (exp_state)
        EXP_IDLE: begin
          if (expander_on && !cfg_train_mode && desc_tail != desc_head) begin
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
            check(templates.size() > 0, "descriptor with no template sent");
            current = templates.pop_front();
            check(desc_rdata == {46'd0, current.start, current.repeats, 45'd0, current.kind, current.tag,
                                 current.bytes_m1},
                  $sformatf("descriptor %h", desc_rdata));
            play = 0;
            beat = 0;
            exp_state = EXP_PLAY;
          end
        end
        default: begin
          if ($urandom_range(0, 99) < read_percent) begin
            logic [9:0] pointer;
            pointer = current.start + 10'(beat);
            exp_body_req     <= 1'b1;
            exp_body_addr    <= pointer[8:0];
            expected_valid[0] <= 1'b1;
            expected_pipe[0] <= current.beats[beat];
            expected_bank[0] <= pointer[0];
            beat++;
            if (beat == current.beats.size()) begin
              beat = 0;
              play++;
              plays_done++;
              tx_packet_done <= 1'b1;
              drained_hold = $urandom_range(3, 30);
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

  // Trainer reads of the pattern memory
  bit trainer_reads = 1'b0;

  always @(posedge clk) begin
    trn_pat_req  <= trainer_reads && ($urandom_range(0, 1) == 1);
    trn_pat_addr <= 8'($urandom);
  end

  // Transmit side: the echo follows the toggle after some cycles, or never
  int echo_delay = 6;
  logic [15:0] toggle_history = '0;

  always @(posedge clk) begin
    toggle_history <= {toggle_history[14:0], tx_cfg_toggle};
    if (echo_delay >= 0 && echo_delay < 16) begin
      tx_cfg_echo <= toggle_history[echo_delay];
    end
  end

  // Transmit FIFO writer: it stops for a restart of the FIFO and during the core reset, and runs
  // again once the restart exchange is over
  bit writer_stop = 1'b0;
  int writer_wait = 0;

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

  // TX_UNDERFLOW changes only in a cycle in which the writer runs, and reads 0 after the core reset
  bit         underflow_watch = 1'b0;
  logic       underflow_rst;
  logic       underflow_running;
  logic [7:0] underflow_before;

  always @(posedge clk) begin
    if (underflow_watch) begin
      if (underflow_rst) begin
        check(dut.underflow_count == 8'd0, $sformatf("TX_UNDERFLOW %0d after a core reset cycle",
                                                     dut.underflow_count));
      end else if (!underflow_running) begin
        check(dut.underflow_count == underflow_before,
              $sformatf("TX_UNDERFLOW went from %0d to %0d with the writer stopped", underflow_before,
                        dut.underflow_count));
      end
    end
    underflow_watch <= underflow_watch || rst;
    underflow_rst <= rst;
    underflow_running <= txf_running;
    underflow_before <= dut.underflow_count;
  end

  // Status: reservations and records
  int reserves = 0;
  logic [63:0] host_records [$];

  always @(posedge clk) begin
    if (ack_reserve) begin
      check(ack_credit, "reserved without credit");
      reserves++;
    end
    // Outputs count only once reset has acted on a random start state
    if (host_rec_valid && !rst) begin
      host_records.push_back(host_rec_data);
    end
  end

  // Port rules
  int accepted = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted++;
    end
    if (rst && $time > 2) begin
      check(!s_axis_tready, "tready high during reset");
    end
  end

  // Host packets
  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
  } beat_t;

  int gap_percent = 0;

  task automatic send(input beat_t beats [$]);
    foreach (beats[i]) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        cycles(1);
      end
      s_axis_tdata  = beats[i].data;
      s_axis_tkeep  = beats[i].keep;
      s_axis_tlast  = beats[i].last;
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (!s_axis_tready) begin
        @(posedge clk);
      end
      #0.1;
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  function automatic logic [127:0] junk();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A template; fault 0 none, 1 tlast on the command, 2 tlast early, 3 tlast late,
  // 4 tkeep on a middle beat, 5 tkeep on the last beat
  task automatic send_template(input int bytes, input int repeats, input int fault);
    beat_t     beats [$];
    beat_t     b;
    template_t t;
    int        count;
    int        k;
    logic [127:0] command;
    count = (bytes + 15) / 16;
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
    b.data = command;
    b.keep = 16'($urandom);
    b.last = fault == 1;
    beats.push_back(b);
    if (fault != 1) begin
      for (int i = 0; i < count + ((fault == 3) ? 2 : 0); i++) begin
        b.data = junk();
        b.keep = (i == count - 1) ? 16'(~(32'hFFFFFFFF << k)) : 16'hFFFF;
        b.last = (i == count - 1 && fault != 3) || (i == count + 1);
        if (fault == 2 && i == count - 2) begin
          b.last = 1'b1;
        end
        if ((fault == 4 && i == count / 2) || (fault == 5 && i == count - 1)) begin
          int bit_index;
          bit_index = $urandom_range(0, 15);
          b.keep[bit_index] = !b.keep[bit_index];
        end
        beats.push_back(b);
        t.beats.push_back(b.data);
        if (b.last) begin
          break;
        end
      end
    end
    if (fault == 0) begin
      templates.push_back(t);
      model_write_ptr = model_write_ptr + 10'(count);
    end
    send(beats);
  endtask

  task automatic send_pattern(input logic [7:0] start, input int count);
    beat_t beats [$];
    beat_t b;
    b.data = junk();
    b.data[127:120] = 8'h02;
    b.data[7:0] = start;
    b.keep = 16'($urandom);
    b.last = count == 0;
    beats.push_back(b);
    for (int i = 0; i < count; i++) begin
      b.data = junk();
      b.keep = 16'($urandom);
      b.last = i == count - 1;
      beats.push_back(b);
      if (i < 255 || count == 256) begin
        model_pattern[8'(start + 8'(i))] = b.data;
      end
    end
    send(beats);
  endtask

  task automatic send_config(input logic [3:0] register, input bit write, input logic [31:0] value,
                             input logic [7:0] tag, input bit last);
    beat_t beats [$];
    beat_t b;
    b.data = junk();
    b.data[127:120] = 8'h03;
    b.data[119:112] = tag;
    b.data[108]     = write;
    b.data[107:104] = register;
    b.data[31:0]    = value;
    b.keep = 16'($urandom);
    b.last = last;
    beats.push_back(b);
    if (!last) begin
      b.data = junk();
      b.last = 1'b1;
      beats.push_back(b);
    end
    send(beats);
  endtask

  task automatic wait_records(input int n);
    for (int i = 0; i < 20000 && host_records.size() < n; i++) begin
      cycles(1);
    end
    check(host_records.size() == n, $sformatf("%0d records, expected %0d", host_records.size(), n));
  endtask

  task automatic expect_error(input logic [3:0] cause, input logic [7:0] type_byte, input string what);
    wait_records(1);
    if (host_records.size() > 0) begin
      check(host_records[0] == {4'h5, cause, type_byte, 48'd0},
            $sformatf("%s: record %h", what, host_records[0]));
    end
    host_records.delete();
  endtask

  task automatic access(input logic [3:0] register, input bit write, input logic [31:0] value,
                        input logic [31:0] expected, input bit timeout, input string what);
    logic [7:0] tag;
    tag = 8'($urandom);
    send_config(register, write, value, tag, 1'b1);
    wait_records(1);
    if (host_records.size() > 0) begin
      check(host_records[0] == {4'h1, tag, register, write, timeout, 14'd0, expected},
            $sformatf("%s: record %h, expected value %h", what, host_records[0], expected));
    end
    host_records.delete();
  endtask

  // Underflows counted on the transmit side, one Gray step at a time
  logic [7:0] tx_count = '0;

  task automatic set_tx_count(input logic [7:0] count);
    tx_count = count;
    tx_underflow_gray = count ^ (count >> 1);
  endtask

  task automatic count_underflows(input int n);
    for (int i = 0; i < n; i++) begin
      cycles($urandom_range(1, 3));
      set_tx_count(tx_count + 8'd1);
    end
  endtask

  task automatic wait_writer();
    while (!txf_running) begin
      cycles(1);
    end
  endtask

  task automatic quiet();
    for (int i = 0; i < 100000 && (templates.size() != 0 || exp_state != EXP_IDLE); i++) begin
      cycles(1);
    end
    cycles(40);
    check(templates.size() == 0 && exp_state == EXP_IDLE, "templates not played");
  endtask

  // Reset values, then one write and one read of each register
  logic [31:0] reset_value [16];
  logic [31:0] write_mask [16];

  initial begin
    reset_value = '{32'h000000F0, 32'h00000010, 32'h00000F00, 32'h00041000, 32'h12340302,
                    32'h00003F00, 32'h0000FFFF, 32'h0A0B0C0D, 32'h0, 32'h0, 32'h0, 32'h0,
                    32'h0, 32'h0000004D, 32'h0, {24'h505310, 8'(REVISION)}};
    write_mask  = '{32'h000000F1, 32'h0000003F, 32'h0000FFFF, 32'h000FFFFF, 32'h0,
                    32'h0000FFFF, 32'h0000FFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                    32'h0, 32'h0, 32'hFFFFFFFF, 32'h0};
  end

  int start_pulses = 0;
  int stop_pulses = 0;

  always @(posedge clk) begin
    if (train_start && !rst) start_pulses++;
    if (train_stop && !rst) stop_pulses++;
  end

  initial begin
    for (int a = 0; a < 256; a++) begin
      pat_ram[a] = '0;
      model_pattern[a] = '0;
    end
    cycles(4);
    reset_request = 1'b0;
    cycles(6);

    // Registers
    for (int r = 0; r < 16; r++) begin
      access(4'(r), 1'b0, 32'd0, reset_value[r], 1'b0, $sformatf("reset value of %0d", r));
    end
    for (int r = 0; r < 16; r++) begin
      logic [31:0] value;
      logic [31:0] expected;
      value = $urandom;
      if (r == 0) begin
        value[0] = 1'b0;
      end
      if (r == 6) begin
        value[15:0] = 16'h0400;
      end
      expected = (reset_value[r] & ~write_mask[r]) | (value & write_mask[r]);
      if (r == 4) begin
        value[1:0] = 2'b00;
      end
      access(4'(r), 1'b1, value, expected, 1'b0, $sformatf("write of %0d", r));
      reset_value[r] = expected;
      access(4'(r), 1'b0, 32'd0, expected, 1'b0, $sformatf("read back of %0d", r));
    end
    check(cfg_idle_level == reset_value[1][5:0] && cfg_train_base == reset_value[2][7:0]
          && cfg_train_len_m1 == reset_value[2][15:8] && cfg_fb_timeout == reset_value[3][15:0]
          && cfg_max_timeouts == reset_value[3][19:16] && cfg_eq_init == reset_value[5][7:0]
          && cfg_eq_max == reset_value[5][15:8] && tx_cfg_lane_en == reset_value[0][7:4],
          "configuration outputs");

    // START and STOP pulses
    access(4'd4, 1'b1, 32'h1, reset_value[4], 1'b0, "START");
    access(4'd4, 1'b1, 32'h2, reset_value[4], 1'b0, "STOP");
    check(start_pulses == 1 && stop_pulses == 1, $sformatf("%0d START and %0d STOP pulses", start_pulses,
                                                           stop_pulses));

    // Counters
    begin
      int n;
      n = $urandom_range(20, 60);
      for (int i = 0; i < n; i++) begin
        @(posedge clk);
        #0.1;
        rx_good = 1'b1;
        rx_bad = i % 3 == 0;
        lane_event = i % 5 == 0;
        lane_event_mask = 4'(i);
        set_tx_count(8'(i));
      end
      @(posedge clk);
      #0.1;
      rx_good = 1'b0;
      rx_bad = 1'b0;
      lane_event = 1'b0;
      dropped_total = 16'd4321;
      cycles(4);
      access(4'd9, 1'b0, 32'd0, 32'(n), 1'b0, "RX_GOOD");
      access(4'd10, 1'b0, 32'd0, 32'((n + 2) / 3), 1'b0, "RX_BAD");
      access(4'd11, 1'b0, 32'd0, {12'd0, 4'(5 * ((n - 1) / 5)), 16'((n + 4) / 5)}, 1'b0, "LANE_EVENTS");
      access(4'd12, 1'b0, 32'd0, 32'(n - 1), 1'b0, "TX_UNDERFLOW");
      access(4'd13, 1'b0, 32'd0, 32'd4321, 1'b0, "DROPPED");
    end

    // Templates, played and checked beat by beat
    gap_percent = 20;
    for (int i = 0; i < 60; i++) begin
      send_template($urandom_range(1, 200), $urandom_range(0, 2), 0);
    end
    quiet();
    check(plays_done > 60, "plays");

    // Malformed packets change nothing and are reported
    begin
      logic [7:0] tail;
      beat_t beats [$];
      beat_t b;
      tail = desc_tail;
      send_template(40, 0, 1);
      expect_error(4'd2, 8'h01, "tlast on the template command");
      send_template(70, 0, 2);
      expect_error(4'd2, 8'h01, "tlast early");
      send_template(70, 0, 3);
      expect_error(4'd2, 8'h01, "tlast late");
      send_template(100, 0, 4);
      expect_error(4'd3, 8'h01, "tkeep in the middle");
      send_template(33, 0, 5);
      expect_error(4'd3, 8'h01, "tkeep on the last beat");
      b.data = junk();
      b.data[127:120] = 8'h7E;
      b.keep = '1;
      b.last = 1'b1;
      beats.push_back(b);
      send(beats);
      expect_error(4'd1, 8'h7E, "unknown type, one beat");
      beats.delete();
      b.last = 1'b0;
      beats.push_back(b);
      beats.push_back(b);
      b.last = 1'b1;
      beats.push_back(b);
      send(beats);
      expect_error(4'd1, 8'h7E, "unknown type, three beats");
      send_pattern(8'h10, 0);
      expect_error(4'd2, 8'h02, "pattern without beats");
      send_config(4'd14, 1'b1, 32'hDEAD, 8'h55, 1'b0);
      expect_error(4'd2, 8'h03, "configuration without tlast");
      access(4'd14, 1'b0, 32'd0, reset_value[14], 1'b0, "SCRATCH after a malformed write");
      cycles(20);
      check(desc_tail == tail, "malformed template left a descriptor");
      send_template(50, 1, 0);
      quiet();
      check(host_records.size() == 0, "records after a good template");
    end

    // Patterns, against the trainer's reads; a 257-beat pattern keeps its first 255
    trainer_reads = 1'b1;
    send_pattern(8'hF0, 40);
    send_pattern(8'h20, 1);
    send_pattern(8'h00, 256);
    cycles(10);
    check(host_records.size() == 0, "records after good patterns");
    send_pattern(8'h80, 257);
    expect_error(4'd2, 8'h02, "pattern of 257 beats");
    trainer_reads = 1'b0;
    cycles(10);
    for (int a = 0; a < 256; a++) begin
      check(pat_ram[a] == model_pattern[a], $sformatf("pattern word %0d", a));
    end

    // A configuration waits for the templates ahead of it, with tready low
    begin
      int ack_cycle;
      int change_cycle;
      bit tready_seen;
      read_percent = 20;
      gap_percent = 0;
      for (int i = 0; i < 4; i++) begin
        send_template($urandom_range(100, 300), 1, 0);
      end
      fork
        access(4'd1, 1'b1, 32'h0000002A, 32'h2A, 1'b0, "write behind templates");
        begin
          bit held;
          held = 1'b0;
          tready_seen = 1'b0;
          while (cfg_idle_level != 6'h2A) begin
            @(posedge clk);
            if (held && s_axis_tready) begin
              tready_seen = 1'b1;
            end
            if (s_axis_tvalid && s_axis_tready && s_axis_tdata[127:120] == 8'h03) begin
              held = 1'b1;
            end
            #0.1;
          end
          change_cycle = cycle;
        end
      join
      ack_cycle = cycle;
      check(templates.size() == 0 && exp_state == EXP_IDLE, "configuration applied ahead of templates");
      check(!tready_seen, "tready high while a configuration was held");
      check(change_cycle < ack_cycle, "acknowledged before applied");
      read_percent = 56;
      reset_value[1] = 32'h2A;
    end

    // Drain timeout with the transmit FIFO never empty, and echo timeout
    begin
      int t0;
      access(4'd6, 1'b1, 32'd60, 32'd60, 1'b0, "DRAIN_TIMEOUT");
      force dist_drained = 1'b0;
      t0 = cycle;
      access(4'd14, 1'b1, 32'h600D, 32'h600D, 1'b1, "drain timeout");
      check(cycle - t0 >= 60 && cycle - t0 < 110, $sformatf("drain timeout took %0d cycles", cycle - t0));
      release dist_drained;

      // From revision 3 the drain's timeout also ends the echo wait, so the echo of that access
      // can still be on its way. The transmit side stops only once it has answered, or the next
      // access would find its own toggle already echoed.
      while (tx_cfg_echo != tx_cfg_toggle) begin
        cycles(1);
      end
      echo_delay = -1;
      t0 = cycle;
      access(4'd14, 1'b0, 32'd0, 32'h600D, 1'b1, "echo timeout");
      check(cycle - t0 >= 60 && cycle - t0 < 110, $sformatf("echo timeout took %0d cycles", cycle - t0));
      echo_delay = 6;
      cycles(20);
      access(4'd14, 1'b1, 32'h0, 32'h0, 1'b0, "after the echo returns");
      access(4'd6, 1'b1, 32'hFFFF, 32'hFFFF, 1'b0, "DRAIN_TIMEOUT back");
    end

    // In training mode a configuration does not wait for templates
    begin
      int t0;
      access(4'd0, 1'b1, 32'hF1, 32'hF1, 1'b0, "TRAIN_MODE on");
      send_template(64, 0, 0);
      force dist_drained = 1'b0;
      t0 = cycle;
      access(4'd14, 1'b1, 32'h7, 32'h7, 1'b0, "write in training mode");
      check(cycle - t0 < 40, $sformatf("training-mode write took %0d cycles", cycle - t0));
      release dist_drained;
      access(4'd0, 1'b1, 32'h50, 32'h50, 1'b0, "TRAIN_MODE off, lanes 0 and 2");
      check(tx_cfg_lane_en == 4'h5, "lane enables");
      quiet();
    end

    // No credit, no configuration
    begin
      int held_reserves;
      held_reserves = reserves;
      ack_credit = 1'b0;
      send_config(4'd14, 1'b1, 32'h99, 8'h11, 1'b1);
      cycles(100);
      check(host_records.size() == 0 && reserves == held_reserves, "went on without credit");
      ack_credit = 1'b1;
      wait_records(1);
      check(reserves == held_reserves + 1, "one reservation per configuration");
      host_records.delete();
    end

    // Throughput: long templates while the expander reads five beats in nine cycles
    begin
      int a0;
      int c0;
      gap_percent = 0;
      read_percent = 56;
      a0 = accepted;
      c0 = cycle;
      for (int i = 0; i < 8; i++) begin
        send_template(1024, 0, 0);
      end
      // The lanes need at most five body beats in nine cycles
      $display("ingress_tb: %0d host beats in %0d cycles while the expander reads", accepted - a0,
               cycle - c0);
      check(real'(accepted - a0) / real'(cycle - c0) > 0.75,
            $sformatf("%0d beats in %0d cycles", accepted - a0, cycle - c0));
      quiet();
    end

    // Reset in mid-traffic, then a beat taken in the first cycles after it
    fork
      send_template(500, 0, 0);
      begin
        cycles(20);
        reset_request = 1'b1;
        cycles(4);
        reset_request = 1'b0;
      end
    join_any
    disable fork;
    s_axis_tvalid = 1'b0;
    while (rst) begin
      cycles(1);
    end
    templates.delete();
    model_write_ptr = '0;
    host_records.delete();

    // The transmit side clears its count before the writer runs again
    set_tx_count(8'd0);
    cycles(10);
    access(4'd14, 1'b0, 32'd0, 32'd0, 1'b0, "SCRATCH after reset");
    send_template(20, 0, 0);
    quiet();

    // TX_UNDERFLOW across transmit FIFO restarts and a core reset
    begin
      int low_count;
      int high_count;
      int held_count;
      wait_writer();
      count_underflows($urandom_range(20, 60));
      cycles(4);
      access(4'd12, 1'b0, 32'd0, 32'(tx_count), 1'b0, "TX_UNDERFLOW while the writer runs");

      // The transmit side may count a few more underflows before it stops, and its count jumps
      // to 0 in the cycle in which the writer stops or one cycle earlier. The register then
      // holds one of the counts it saw, whatever the transmit side shows.
      for (int lead = 0; lead < 2; lead++) begin
        low_count = int'(tx_count);
        if ($urandom_range(0, 1) == 1) begin
          count_underflows($urandom_range(1, 4));
          cycles(1);
        end
        high_count = int'(tx_count);
        set_tx_count(8'd0);
        if (lead == 1) begin
          cycles(1);
        end
        writer_stop = 1'b1;
        for (int i = 0; i < 30; i++) begin
          cycles(1);
          tx_underflow_gray = ($urandom_range(0, 1) == 1) ? 8'($urandom) : tx_underflow_gray;
        end
        held_count = int'(dut.underflow_count);
        check(held_count >= low_count && held_count <= high_count,
              $sformatf("TX_UNDERFLOW held at %0d, not one of the counts %0d to %0d", held_count, low_count,
                        high_count));
        set_tx_count(8'd0);
        access(4'd12, 1'b0, 32'd0, 32'(held_count), 1'b0, "TX_UNDERFLOW held while the FIFO restarts");

        writer_stop = 1'b0;
        wait_writer();
        cycles(4);
        access(4'd12, 1'b0, 32'd0, 32'd0, 1'b0, "TX_UNDERFLOW once the FIFO runs again");
        count_underflows($urandom_range(5, 30));
        cycles(4);
        access(4'd12, 1'b0, 32'd0, 32'(tx_count), 1'b0, "TX_UNDERFLOW counting after the restart");
      end

      // Core reset with the transmit side's count still standing, and the writer kept stopped
      writer_stop = 1'b1;
      reset_request = 1'b1;
      cycles(4);
      reset_request = 1'b0;
      while (rst) begin
        cycles(1);
      end
      cycles(10);
      access(4'd12, 1'b0, 32'd0, 32'd0, 1'b0, "TX_UNDERFLOW after a core reset");
      set_tx_count(8'd0);
      writer_stop = 1'b0;
      wait_writer();
      cycles(4);
      access(4'd12, 1'b0, 32'd0, 32'd0, 1'b0, "TX_UNDERFLOW once the FIFO runs after a core reset");
      count_underflows($urandom_range(5, 30));
      cycles(4);
      access(4'd12, 1'b0, 32'd0, 32'(tx_count), 1'b0, "TX_UNDERFLOW counting after a core reset");
    end

    $display("ingress_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "ingress_tb failed");
    end
    $display("ingress_tb PASS");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "ingress_tb watchdog");
  end

endmodule
