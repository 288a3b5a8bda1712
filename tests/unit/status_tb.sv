// Unit testbench of the status FIFO
`timescale 1ns / 1ps

module status_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        rst_port;
  logic        rx_rec_valid = 1'b0;
  logic [63:0] rx_rec_data = '0;
  logic        trn_rec_valid = 1'b0;
  logic [63:0] trn_rec_data = '0;
  logic        host_rec_valid = 1'b0;
  logic [63:0] host_rec_data = '0;
  logic        ack_credit;
  logic        ack_reserve = 1'b0;
  logic [15:0] dropped_total;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  status dut (.*);

  always #0.5 clk = ~clk;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // Reset chain as the reset synchronizer makes it: the port flop's reset
  // starts a cycle before the logic's and ends a cycle after it
  logic reset_request = 1'b1;
  logic [2:0] reset_chain = 3'b111;

  always @(posedge clk) begin
    reset_chain <= {reset_chain[1:0], reset_request};
  end

  assign rst      = reset_chain[1];
  assign rst_port = reset_chain[0] || reset_chain[2];

  // Sources: 0 quiet, 1 occasional, 2 every cycle
  int rx_rate = 0;
  int trn_rate = 0;
  int error_rate = 0;
  int ready_mode = 1;
  bit acks_on = 1'b0;
  int serial = 0;

  function automatic bit fire(input int rate);
    case (rate)
      1:       return $urandom_range(0, 5) == 0;
      2:       return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Ingress stand-in: reserve, then send the acknowledgement some cycles later
  int  ack_wait = -1;
  int  acks_sent = 0;
  bit  reserving = 1'b0;

  always @(posedge clk) begin
    logic ack_now;
    ack_now = 1'b0;
    ack_reserve <= 1'b0;
    if (rst) begin
      ack_wait = -1;
      reserving = 1'b0;
    end else begin
      if (acks_on && !reserving && ack_wait < 0 && ack_credit && $urandom_range(0, 3) == 0) begin
        ack_reserve <= 1'b1;
        reserving = 1'b1;
        ack_wait = $urandom_range(1, 40);
      end else if (reserving) begin
        if (ack_wait == 0) begin
          ack_now = 1'b1;
          reserving = 1'b0;
          ack_wait = -1;
        end else begin
          ack_wait--;
        end
      end
    end

    serial++;
    rx_rec_valid  <= fire(rx_rate);
    rx_rec_data   <= {($urandom_range(0, 1) == 1) ? 4'h2 : 4'h3, 28'(serial), 16'($urandom), 16'h0000};
    trn_rec_valid <= fire(trn_rate);
    trn_rec_data  <= {4'h4, 28'(serial), $urandom};
    if (ack_now) begin
      host_rec_valid <= 1'b1;
      host_rec_data  <= {4'h1, 28'(serial), $urandom};
      acks_sent++;
    end else begin
      host_rec_valid <= fire(error_rate);
      host_rec_data  <= {4'h5, 28'(serial), $urandom & 32'hFFFF0000};
    end

    case (ready_mode)
      0:       m_axis_tready <= 1'b0;
      1:       m_axis_tready <= 1'b1;
      default: m_axis_tready <= ($urandom_range(0, 2) == 0);
    endcase
  end

  // Reference: records offered in one cycle are admitted in the next, in the order
  // receive check, ingress, trainer, against the records queued at that cycle's start
  logic [63:0] model [$];
  logic        staged_rx;
  logic [63:0] staged_rx_data;
  logic        staged_trn;
  logic [63:0] staged_trn_data;
  logic        staged_host;
  logic [63:0] staged_host_data;
  logic [15:0] pending;
  logic [15:0] total;
  logic [15:0] total_lag;
  int          acks_seen;
  int          drops;
  int          max_fill;
  logic [63:0] held_data;
  bit          held;

  function automatic logic [15:0] saturated(input logic [15:0] value, input int add);
    int sum;
    sum = int'(value) + add;
    return (sum > 65535) ? 16'hFFFF : 16'(sum);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      model.delete();
      staged_rx = 1'b0;
      staged_trn = 1'b0;
      staged_host = 1'b0;
      pending = 16'd0;
      total = 16'd0;
      total_lag = 16'd0;
      held = 1'b0;
    end else begin
      // DROPPED trails the admission by a cycle
      check(dropped_total == total_lag, $sformatf("dropped total %0d, expected %0d", dropped_total, total_lag));
      total_lag = total;

      if (staged_rx) begin
        if (model.size() < 12) begin
          model.push_back({staged_rx_data[63:16], pending});
          pending = 16'd0;
        end else begin
          pending = saturated(pending, 1);
          total = saturated(total, 1);
          drops++;
        end
      end
      if (staged_host) begin
        if (staged_host_data[63:60] == 4'h1) begin
          model.push_back(staged_host_data);
        end else if (model.size() < 12) begin
          model.push_back({staged_host_data[63:16], pending});
          pending = 16'd0;
        end else begin
          pending = saturated(pending, 1);
          total = saturated(total, 1);
          drops++;
        end
      end
      if (staged_trn) begin
        if (model.size() < 15) begin
          model.push_back(staged_trn_data);
        end else begin
          pending = saturated(pending, 1);
          total = saturated(total, 1);
          drops++;
        end
      end
      check(model.size() <= 16, $sformatf("%0d records queued", model.size()));
      if (model.size() > max_fill) begin
        max_fill = model.size();
      end

      // What the host takes
      check(m_axis_tlast == 1'b1, "tlast low");
      if (held) begin
        check(m_axis_tvalid && m_axis_tdata == held_data, "record changed before it was taken");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check(model.size() > 0, "record out of nowhere");
        if (model.size() > 0) begin
          check(m_axis_tdata == model[0], $sformatf("record %h, expected %h", m_axis_tdata, model[0]));
          if (model[0][63:60] == 4'h1) begin
            acks_seen++;
          end
          void'(model.pop_front());
        end
        held = 1'b0;
      end else begin
        held = m_axis_tvalid;
        held_data = m_axis_tdata;
      end
    end

    staged_rx = !rst && rx_rec_valid;
    staged_rx_data = rx_rec_data;
    staged_trn = !rst && trn_rec_valid;
    staged_trn_data = trn_rec_data;
    staged_host = !rst && host_rec_valid;
    staged_host_data = host_rec_data;

    // No handshake while the logic behind the port is in reset; the flop is
    // unknown until the first edge of the power-up reset
    if (rst && $time > 2) begin
      check(!m_axis_tvalid, "tvalid high during reset");
    end
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic drain();
    rx_rate = 0;
    trn_rate = 0;
    error_rate = 0;
    ready_mode = 1;
    acks_on = 1'b0;
    while (reserving) begin
      cycles(1);
    end
    cycles(40);
    acks_on = 1'b1;
    check(model.size() == 0 && !m_axis_tvalid, "records left after draining");
  endtask

  initial begin
    cycles(4);
    reset_request = 1'b0;
    cycles(6);

    // Light traffic flows straight through
    rx_rate = 1;
    trn_rate = 1;
    error_rate = 1;
    acks_on = 1'b1;
    cycles(2000);
    check(drops == 0, $sformatf("%0d drops with light traffic", drops));
    drain();

    // Everything at once against a slow host
    rx_rate = 2;
    trn_rate = 2;
    error_rate = 2;
    ready_mode = 2;
    cycles(3000);
    drain();
    check(acks_sent == acks_seen, $sformatf("%0d acknowledgements sent, %0d seen", acks_sent, acks_seen));

    // Long back-pressure: the queue fills to sixteen, drops are carried and counted
    rx_rate = 1;
    trn_rate = 1;
    error_rate = 1;
    ready_mode = 0;
    cycles(2000);
    check(max_fill == 16, $sformatf("queue filled to %0d", max_fill));
    ready_mode = 2;
    cycles(500);
    drain();
    check(drops > 1000 && dropped_total == 16'(drops), $sformatf("%0d drops, total %0d", drops, dropped_total));
    check(acks_sent == acks_seen, $sformatf("%0d acknowledgements sent, %0d seen", acks_sent, acks_seen));

    // The dropped total saturates
    rx_rate = 2;
    ready_mode = 0;
    cycles(66000);
    ready_mode = 1;
    cycles(50);
    check(dropped_total == 16'hFFFF, $sformatf("dropped total %h", dropped_total));
    drain();

    // Reset in mid-traffic, then a record taken in the first cycles after it
    rx_rate = 1;
    trn_rate = 1;
    ready_mode = 2;
    cycles(300);
    reset_request = 1'b1;
    cycles(4);
    reset_request = 1'b0;
    rx_rate = 2;
    cycles(1);
    while (rst) begin
      cycles(1);
    end
    check(!m_axis_tvalid, "tvalid in the first cycle after reset");
    cycles(200);
    drain();

    $display("status_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "status_tb failed");
    end
    $display("status_tb PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "status_tb watchdog");
  end

endmodule
