// Both host streams of the whole block around configuration packets
`timescale 1ns / 1ps

module host_stream_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [31:0]  tx_lane0_data;
  logic [31:0]  tx_lane1_data;
  logic [31:0]  tx_lane2_data;
  logic [31:0]  tx_lane3_data;
  logic [31:0]  rx_lane0_data = '0;
  logic [31:0]  rx_lane1_data = '0;
  logic [31:0]  rx_lane2_data = '0;
  logic [31:0]  rx_lane3_data = '0;
  logic         rx_clk0 = 1'b0;
  logic         rx_clk1 = 1'b0;
  logic         rx_clk2 = 1'b0;
  logic         rx_clk3 = 1'b0;
  logic         rx_rst_n0 = 1'b0;
  logic         rx_rst_n1 = 1'b0;
  logic         rx_rst_n2 = 1'b0;
  logic         rx_rst_n3 = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  totana_psx dut (.*);

  // Standard clocks; the return lanes idle on zero words, so they frame nothing
  always #0.444 core_clk = !core_clk;
  always #0.8 tx_clk = !tx_clk;

  initial begin
    #0.13 forever #0.8 rx_clk0 = !rx_clk0;
  end
  initial begin
    #0.37 forever #0.8 rx_clk1 = !rx_clk1;
  end
  initial begin
    #0.51 forever #0.8 rx_clk2 = !rx_clk2;
  end
  initial begin
    #0.77 forever #0.8 rx_clk3 = !rx_clk3;
  end

  int failures = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures < 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // Host packets as beats, and the records they should give, in host order
  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    bit           last;
    int           packet;
  } beat_t;

  // Fate of a host error: 0 kept or dropped, 1 kept, 2 dropped
  typedef struct {
    logic [63:0] data;
    bit          ack;
    bit          dropped_read;
    bit          packets_read;
    int          fate;
    int          config_index;
    int          plays;
  } record_t;

  beat_t   beats [$];
  record_t expected [$];
  int      packets_built = 0;
  int      packets_taken = 0;
  int      configs_built = 0;
  int      plays_built = 0;

  logic [7:0]  tag = '0;
  logic [31:0] scratch_model = '0;
  logic [9:0]  pattern_start = '0;

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void push_beat(input logic [127:0] data, input logic [15:0] keep, input bit last);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.packet = packets_built;
    beats.push_back(beat);
  endfunction

  function automatic void add_config(input logic [3:0] register, input bit write, input logic [31:0] value);
    record_t     record;
    logic [31:0] result;
    tag++;
    push_beat({8'h03, tag, 3'b000, write, register, 72'd0, value}, 16'($urandom), 1'b1);
    if (write && register == 4'd14) begin
      scratch_model = value;
    end
    case (register)
      4'd1:    result = 32'h10;
      4'd6:    result = 32'hFFFF;
      4'd14:   result = scratch_model;
      default: result = '0;
    endcase
    record = '{data: {4'h1, tag, register, write, 15'd0, result}, ack: 1'b1,
               dropped_read: register == 4'd13, packets_read: register == 4'd8, fate: 1,
               config_index: configs_built, plays: plays_built};
    expected.push_back(record);
    configs_built++;
    packets_built++;
  endfunction

  function automatic void add_error(input int kind, input int fate);
    record_t    record;
    logic [7:0] type_byte;
    int         length;
    case (kind)
      // Unknown type, one to three beats
      0: begin
        type_byte = 8'($urandom_range(4, 255));
        length = $urandom_range(1, 3);
        for (int k = 0; k < length; k++) begin
          logic [127:0] data;
          data = random_beat();
          if (k == 0) begin
            data[127:120] = type_byte;
          end
          push_beat(data, 16'($urandom), k == length - 1);
        end
        record.data = {4'h5, 4'd1, type_byte, 48'd0};
      end
      // Configuration without tlast, and a second beat
      1: begin
        push_beat({8'h03, 8'($urandom), 3'b000, 1'b1, 4'd14, 72'd0, $urandom}, '1, 1'b0);
        push_beat(random_beat(), '1, 1'b1);
        record.data = {4'h5, 4'd2, 8'h03, 48'd0};
      end
      // Pattern command with tlast
      default: begin
        push_beat({8'h02, 112'd0, 8'($urandom)}, '1, 1'b1);
        record.data = {4'h5, 4'd2, 8'h02, 48'd0};
      end
    endcase
    record.ack = 1'b0;
    record.dropped_read = 1'b0;
    record.packets_read = 1'b0;
    record.fate = fate;
    record.config_index = -1;
    record.plays = 0;
    expected.push_back(record);
    packets_built++;
  endfunction

  function automatic void add_pattern();
    int length;
    length = $urandom_range(1, 4);
    push_beat({8'h02, 112'd0, 8'($urandom)}, '1, 1'b0);
    for (int k = 0; k < length; k++) begin
      logic [127:0] data;
      data = random_beat();
      // A pattern word that looks like a configuration command must not close the port
      if ($urandom_range(0, 1)) begin
        data[127:120] = 8'h03;
      end
      push_beat(data, 16'($urandom), k == length - 1);
    end
    packets_built++;
  endfunction

  function automatic void add_template();
    int bytes;
    int body;
    int repeats;
    bytes = $urandom_range(1, 48);
    body = (bytes + 15) / 16;
    repeats = $urandom_range(0, 1);
    push_beat({8'h01, 88'd0, 8'(repeats), 5'd0, 3'($urandom), 6'($urandom), 10'(bytes - 1)}, '1, 1'b0);
    for (int k = 0; k < body; k++) begin
      logic [127:0] data;
      data = random_beat();
      if ($urandom_range(0, 1)) begin
        data[127:120] = 8'h03;
      end
      if (k == body - 1) begin
        push_beat(data, 16'((17'd1 << (bytes - 16 * (body - 1))) - 1), 1'b1);
      end else begin
        push_beat(data, '1, 1'b0);
      end
    end
    plays_built += repeats + 1;
    packets_built++;
  endfunction

  function automatic void add_random_config();
    case ($urandom_range(0, 5))
      0, 1:    add_config(4'd14, 1'b1, $urandom);
      2:       add_config(4'd14, 1'b0, $urandom);
      3:       add_config(4'd1, 1'b0, $urandom);
      4:       add_config(4'd13, 1'b0, $urandom);
      default: add_config(4'd8, 1'b0, $urandom);
    endcase
  endfunction

  // Host driver: offers the next beat after a random gap and holds it until it is taken
  int  gap_max = 3;
  int  gap_left = 0;
  bit  host_taken = 1'b0;
  int  ready_mode = 0;
  int  ready_hold = 0;

  always @(negedge core_clk) begin
    if (host_taken) begin
      host_taken = 1'b0;
      void'(beats.pop_front());
      s_axis_tvalid = 1'b0;
      gap_left = $urandom_range(0, gap_max);
    end
    if (!s_axis_tvalid) begin
      if (gap_left > 0 || beats.size() == 0) begin
        if (gap_left > 0) begin
          gap_left--;
        end
        s_axis_tdata = random_beat();
        s_axis_tkeep = 16'($urandom);
        s_axis_tlast = 1'($urandom);
      end else begin
        s_axis_tdata = beats[0].data;
        s_axis_tkeep = beats[0].keep;
        s_axis_tlast = beats[0].last;
        s_axis_tvalid = 1'b1;
      end
    end

    // m_axis_tready: 0 held low, 1 always high, 2 to 4 random at 75, 50 and 15%, 5 bursts
    case (ready_mode)
      0: m_axis_tready = 1'b0;
      1: m_axis_tready = 1'b1;
      2: m_axis_tready = $urandom_range(0, 99) < 75;
      3: m_axis_tready = $urandom_range(0, 99) < 50;
      4: m_axis_tready = $urandom_range(0, 99) < 15;
      default: begin
        if (ready_hold == 0) begin
          m_axis_tready = !m_axis_tready;
          ready_hold = m_axis_tready ? $urandom_range(1, 12) : $urandom_range(1, 60);
        end
        ready_hold--;
      end
    endcase
  end

  // Monitors
  int  cycle = 0;
  bit  running = 1'b0;
  bit  first_beat = 1'b1;
  int  config_taken_at = -10;
  bit  holding = 1'b0;
  int  malformed_at = -10;
  bit  strict_ready = 1'b0;
  int  rises [$];
  int  configs_taken = 0;
  bit  previous_ready = 1'b0;
  bit  previous_valid = 1'b0;
  bit  previous_take = 1'b0;
  logic [63:0] previous_data;
  int  offered_at = 0;
  int  records = 0;
  int  acks = 0;
  int  dropped_since = 0;
  int  dropped_total = 0;
  int  last_take = 0;

  task automatic take_record(input logic [63:0] data);
    record_t record;
    records++;
    last_take = cycle;

    // Host errors ahead of it that never came were dropped; an acknowledgement never is
    forever begin
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("record %h with none expected", data));
        return;
      end
      record = expected[0];
      if (record.ack || record.fate == 1) begin
        break;
      end
      // The dropped count tells which of two alike host errors came
      if (record.fate == 0 && data == {record.data[63:16], 16'(dropped_since)}) begin
        break;
      end
      void'(expected.pop_front());
      dropped_since++;
      dropped_total++;
    end
    void'(expected.pop_front());

    if (record.ack) begin
      acks++;
      if (record.dropped_read) begin
        record.data[31:0] = 32'(dropped_total);
      end
      if (record.packets_read) begin
        record.data[31:0] = 32'(record.plays);
      end
      check(data == record.data, $sformatf("record %h, expected acknowledgement %h", data, record.data));
      check(rises.size() > record.config_index && rises[record.config_index] < offered_at,
            $sformatf("acknowledgement %h offered in cycle %0d before s_axis_tready rose", data, offered_at));
    end else begin
      check(record.fate != 2, $sformatf("host error %h kept, expected dropped", data));
      check(data == {record.data[63:16], 16'(dropped_since)},
            $sformatf("record %h, expected host error %h with %0d dropped", data, record.data, dropped_since));
      dropped_since = 0;
    end
  endtask

  always @(posedge core_clk) begin
    if (running) begin
      // A configuration command closes the port in the next cycle until its acknowledgement
      if (config_taken_at == cycle - 1) begin
        check(!s_axis_tready, $sformatf("s_axis_tready high in cycle %0d after a configuration packet", cycle));
      end
      if (holding && s_axis_tready) begin
        holding = 1'b0;
        rises.push_back(cycle);
      end
      if (strict_ready && !s_axis_tready && !holding && malformed_at < cycle - 2) begin
        check(1'b0, $sformatf("s_axis_tready low in cycle %0d with nothing to hold it", cycle));
      end
      if (s_axis_tvalid && s_axis_tready) begin
        check(!holding, "beat taken while a configuration packet is held");
        if (first_beat && s_axis_tdata[127:120] == 8'h03) begin
          config_taken_at = cycle;
          if (s_axis_tlast) begin
            holding = 1'b1;
            configs_taken++;
          end else begin
            malformed_at = cycle;
          end
        end
        first_beat = s_axis_tlast;
        packets_taken += int'(s_axis_tlast);
        host_taken = 1'b1;
      end

      // AXI4-Stream on m_axis
      check(!$isunknown({m_axis_tvalid, s_axis_tready}), "unknown valid or ready");
      if (previous_valid && !previous_take) begin
        check(m_axis_tvalid && m_axis_tdata == previous_data,
              $sformatf("m_axis record %h withdrawn or changed to %h before it was taken", previous_data, m_axis_tdata));
      end
      if (m_axis_tvalid) begin
        check(m_axis_tlast, "m_axis_tlast low on a record");
        if (!previous_valid || previous_take) begin
          offered_at = cycle;
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        take_record(m_axis_tdata);
      end
      previous_valid = m_axis_tvalid;
      previous_take = m_axis_tvalid && m_axis_tready;
      previous_data = m_axis_tdata;
    end
    cycle++;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Waits until every packet is taken and every record that will come has come
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      quiet = (beats.size() == 0 && !m_axis_tvalid) ? quiet + 1 : 0;
    end
    // Host errors left at the end were dropped
    while (expected.size() != 0 && !expected[0].ack && expected[0].fate != 1) begin
      void'(expected.pop_front());
      dropped_since++;
      dropped_total++;
    end
    check(expected.size() == 0, $sformatf("%0d records never came, the first %h", expected.size(),
          expected.size() ? expected[0].data : 64'd0));
    expected.delete();
  endtask

  // With m_axis held low from an empty queue, host errors enter while fewer than twelve records
  // are queued, acknowledgements while fewer than sixteen, and a configuration packet that finds
  // no entry is taken but held, with nothing taken after it
  task automatic stalled(input string name, input int kinds [$]);
    int count;
    int blocked;
    int start;
    ready_mode = 0;
    cycles(4);
    count = 0;
    blocked = -1;
    start = packets_taken;
    foreach (kinds[k]) begin
      if (kinds[k] == 0) begin
        add_error($urandom_range(0, 2), blocked >= 0 ? 0 : (count < 12 ? 1 : 2));
        if (blocked < 0 && count < 12) begin
          count++;
        end
      end else begin
        if (blocked < 0 && count == 16) begin
          blocked = k;
        end
        add_random_config();
        if (blocked < 0) begin
          count++;
        end
      end
    end
    for (int quiet = 0; quiet < 300; quiet++) begin
      int taken_before;
      taken_before = packets_taken;
      @(posedge core_clk);
      if (packets_taken != taken_before) begin
        quiet = 0;
      end
    end
    check(packets_taken - start == (blocked < 0 ? kinds.size() : blocked + 1),
          $sformatf("%s: %0d packets taken with m_axis stalled, expected %0d", name, packets_taken - start,
          blocked < 0 ? kinds.size() : blocked + 1));
    ready_mode = 1;
    settle();
    $display("host_stream_tb: %s, %0d records queued, held at packet %0d", name, count, blocked);
  endtask

  initial begin
    int seed;
    int kinds [$];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // All resets together, then the return lanes
    #60;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    {rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3} = '1;
    cycles(3);
    running = 1'b1;
    while (!s_axis_tready) begin
      @(posedge core_clk);
    end
    cycles(200);

    // Stalled status stream
    kinds = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
    stalled("errors, then configurations", kinds);
    kinds.delete();
    repeat (19) kinds.push_back(1);
    stalled("configurations only", kinds);
    kinds = '{0, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 1, 1, 1, 1, 0};
    stalled("mixed", kinds);
    repeat (4) begin
      kinds.delete();
      repeat ($urandom_range(10, 30)) kinds.push_back($urandom_range(0, 2) == 0);
      stalled("random mix", kinds);
    end

    // Configuration packets at every offset around patterns and host errors, the port checked
    // in every cycle, under each m_axis_tready pattern
    strict_ready = 1'b1;
    for (int mode = 1; mode <= 5; mode++) begin
      ready_mode = mode;
      for (int gap = 0; gap <= 4; gap++) begin
        gap_max = gap;
        repeat (30) begin
          case ($urandom_range(0, 3))
            0:       add_pattern();
            1:       add_error($urandom_range(0, 2), 0);
            default: add_random_config();
          endcase
        end
        settle();
      end
    end
    $display("host_stream_tb: %0d records, %0d acknowledgements before templates", records, acks);

    // Templates among them; the port may then also close on the body ring
    strict_ready = 1'b0;
    for (int mode = 1; mode <= 5; mode++) begin
      ready_mode = mode;
      gap_max = $urandom_range(0, 3);
      repeat (100) begin
        case ($urandom_range(0, 4))
          0:       add_template();
          1:       add_pattern();
          2:       add_error($urandom_range(0, 2), 0);
          default: add_random_config();
        endcase
      end
      settle();
    end

    $display("host_stream_tb: %0d records, %0d acknowledgements, %0d host errors dropped", records, acks,
             dropped_total);
    check(acks > 100 && dropped_total > 0, "too few acknowledgements or no drops");
    $display("host_stream_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "host_stream_tb failed");
    end
    $display("host_stream_tb PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "host_stream_tb watchdog");
  end

endmodule
