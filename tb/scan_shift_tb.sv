`timescale 1ns/1ps

// Scan shift through every chain of a stitched totana_psx netlist
module scan_shift_tb;

  // Each clock runs near the 200 MHz shift rate but at a period of its own, so that a flop of
  // another clock inside a chain drops or repeats bits instead of passing unnoticed.
  localparam real CORE_PERIOD = 5.00;
  localparam real TX_PERIOD   = 5.13;
  localparam real RX0_PERIOD  = 4.91;
  localparam real RX1_PERIOD  = 5.07;
  localparam real RX2_PERIOD  = 4.97;
  localparam real RX3_PERIOD  = 5.19;
  localparam real WATCHDOG_NS = 100000.0;

  // Clocks
  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic rx_clk0  = 1'b0;
  logic rx_clk1  = 1'b0;
  logic rx_clk2  = 1'b0;
  logic rx_clk3  = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  always #(RX0_PERIOD / 2) rx_clk0 = ~rx_clk0;
  always #(RX1_PERIOD / 2) rx_clk1 = ~rx_clk1;
  always #(RX2_PERIOD / 2) rx_clk2 = ~rx_clk2;
  always #(RX3_PERIOD / 2) rx_clk3 = ~rx_clk3;

  // Design under test, in shift mode with every reset released
  wire [15:0] scan_in;
  wire [15:0] scan_out;
  wire [15:0] done;

  totana_psx dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .tx_clk        (tx_clk),
    .tx_rst_n      (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tkeep  (16'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b1),
    .tx_lane0_data (),
    .tx_lane1_data (),
    .tx_lane2_data (),
    .tx_lane3_data (),
    .rx_lane0_data (32'd0),
    .rx_lane1_data (32'd0),
    .rx_lane2_data (32'd0),
    .rx_lane3_data (32'd0),
    .rx_clk0       (rx_clk0),
    .rx_clk1       (rx_clk1),
    .rx_clk2       (rx_clk2),
    .rx_clk3       (rx_clk3),
    .rx_rst_n0     (1'b1),
    .rx_rst_n1     (1'b1),
    .rx_rst_n2     (1'b1),
    .rx_rst_n3     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // One checker a chain, generated from the chain list with the flops' outputs in chain order
  `include "scan_chains.svh"

  // End of run
  initial begin
    fork
      wait (&done);
      #(WATCHDOG_NS);
    join_any
    if (&done) begin
      $display("SCAN SHIFT DONE at %0.1f ns", $realtime);
    end else begin
      $display("SCAN SHIFT TIMEOUT at %0.1f ns, chains done %b", $realtime, done);
    end
    $finish;
  end

endmodule

// Shifts a pattern through one chain and checks scan_out and every flop along the way
module scan_chain_check #(
  parameter int INDEX  = 0,
  parameter int LENGTH = 2,
  parameter int MARGIN = 16
) (
  input  logic              clk,
  output logic              scan_in,
  input  logic              scan_out,
  input  logic [LENGTH-1:0] state,
  output logic              done
);

  // Stream: alternating bits, then a single one at a place of this chain's own, then zeros.
  // Each part is longer than the chain, so the one leaves scan_out inside the run.
  localparam int SPAN  = LENGTH + MARGIN;
  localparam int TOTAL = 3 * SPAN;
  localparam int WALK  = SPAN + 1 + INDEX;

  function automatic logic pattern(input int cycle);
    if (cycle < SPAN) begin
      return 1'(cycle % 2);
    end
    return 1'(cycle == WALK);
  endfunction

  // Every SDFH stage inverts, so flop j (from scan_in) holds the data inverted j + 1 times and
  // scan_out shows it inverted LENGTH times.
  logic [LENGTH-1:0] polarity;
  logic [LENGTH-1:0] expected;
  logic [LENGTH-1:0] wrong;
  logic              sent [TOTAL];
  logic              seen [TOTAL];

  int out_errors     = 0;
  int first_out      = -1;
  int state_errors   = 0;
  int first_state    = -1;
  int first_position = -1;
  int measured       = -1;
  int wrong_flops    = 0;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    wrong = '0;
    for (int j = 0; j < LENGTH; j++) begin
      polarity[j] = 1'(j % 2 == 0);
    end

    // Drive on the falling edge, sample what the rising edges have shifted
    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;

      if (cycle >= LENGTH) begin
        if (scan_out !== (sent[cycle - LENGTH] ^ 1'(LENGTH % 2))) begin
          out_errors++;
          if (first_out < 0) begin
            first_out = cycle;
          end
        end
        if (state !== (expected ^ polarity)) begin
          state_errors++;
          for (int j = 0; j < LENGTH; j++) begin
            if (state[j] !== (expected[j] ^ polarity[j])) begin
              wrong[j] = 1'b1;
            end
          end
          if (first_state < 0) begin
            first_state = cycle;
          end
        end
      end

      sent[cycle] = pattern(cycle);
      scan_in = sent[cycle];
      expected = {expected[LENGTH-2:0], sent[cycle]};
    end

    // Length as measured by where the single one leaves the chain, the last lone pulse at scan_out
    for (int cycle = TOTAL - 2; cycle > WALK; cycle--) begin
      if (!$isunknown({seen[cycle - 1], seen[cycle], seen[cycle + 1]})
          && seen[cycle] != seen[cycle - 1] && seen[cycle + 1] == seen[cycle - 1]) begin
        measured = cycle - WALK;
        break;
      end
    end

    // The break lies ahead of the first flop that ever held a wrong value
    for (int j = LENGTH - 1; j >= 0; j--) begin
      if (wrong[j]) begin
        wrong_flops++;
        first_position = j;
      end
    end

    $display("CHAIN %0d length %0d measured %0d cycles %0d out_errors %0d first_out %0d state_errors %0d first_state %0d position %0d wrong_flops %0d",
             INDEX, LENGTH, measured, TOTAL, out_errors, first_out, state_errors, first_state, first_position,
             wrong_flops);
    done = 1'b1;
  end

endmodule
