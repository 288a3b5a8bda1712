// Restart exchange of one side of a two-clock FIFO
//
// Each side shows a phase from 0 to 3 on two wires in Gray code (00, 01, 11, 10), so that every
// step changes one wire. Reset takes the phase to 0, from 2 through 1. After reset the writer
// leads and the reader follows: the writer steps from phase k to k + 1 when it sees the reader
// at k, and the reader steps from k to k + 1 when it sees the writer at k + 1. A side at phase 3
// runs while it sees the partner at 3. A side that has run restarts once it sees the partner
// anywhere else, and so does a reader at phase 3 that sees the writer anywhere but 3, or that is
// asked to restart; a restart clears the side like a reset. Before running, a side that sees the
// partner behind where it can be steps back one phase.
//
// A side acts only on a view sampled since its own latest change of phase, so it waits one cycle
// after every step, restart and reset cycle. Without that wait a side can answer a phase that the
// partner showed before it saw this side's change, and some clock ratios then restart for ever.
// The view of the partner's phase is the synchronizer output, which a clear sets to phase 3.
module fifo_phase #(
  parameter bit WRITER = 1'b1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       request,
  input  logic [1:0] seen_wires,
  output logic [1:0] phase_wires,
  output logic       clear,
  output logic       at_zero,
  output logic       settled,
  output logic       running
);

  localparam logic [1:0] WIRES_0 = 2'b00;

  function automatic logic [1:0] phase_of(input logic [1:0] wires);
    return {wires[1], wires[1] ^ wires[0]};
  endfunction

  function automatic logic [1:0] wires_of(input logic [1:0] phase);
    return {phase[1], phase[1] ^ phase[0]};
  endfunction

  logic [1:0] phase_q;
  logic       ran_q;
  logic       settled_q;
  logic [1:0] phase;
  logic [1:0] seen;
  logic [1:0] step_at;
  logic       behind;
  logic       restart;
  logic [1:0] phase_next;

  assign phase = phase_of(phase_q);
  assign seen  = phase_of(seen_wires);

  // The writer finds the reader at its own phase or one behind; the reader finds the writer one
  // ahead or at its own phase
  assign step_at = WRITER ? phase : phase + 2'd1;
  assign behind  = WRITER ? (phase >= 2'd2 && seen < phase - 2'd1) : (seen < phase);

  assign running = !rst && settled_q && phase == 2'd3 && seen == 2'd3 && !request;
  assign restart = !rst && settled_q && phase == 2'd3 && !running
                && (ran_q || request || seen <= 2'd1 || !WRITER);
  assign clear   = rst || restart;
  assign at_zero = phase_q == WIRES_0;

  always_comb begin
    phase_next = phase_q;
    if (rst) begin
      // From phase 2 through 1, and to 0 from the others; the first wire is low after one
      // edge of reset whatever it held, and both after two
      phase_next = {1'b0, phase_q[1] & phase_q[0]};
    end else if (restart) begin
      phase_next = WIRES_0;
    end else if (settled_q && phase != 2'd3) begin
      if (seen == step_at) begin
        phase_next = wires_of(phase + 2'd1);
      end else if (behind && phase != 2'd0) begin
        phase_next = wires_of(phase - 2'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    phase_q   <= phase_next;
    ran_q     <= !clear && (ran_q || running);
    settled_q <= !clear && phase_next == phase_q;
  end

  assign phase_wires = phase_q;
  assign settled     = settled_q;

endmodule
