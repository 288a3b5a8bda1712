// Write side of a two-clock FIFO. It keeps the write pointer with its Gray copy for the reader,
// the fill seen from this side, and the writer's half of the reset handshake.
//
// In the reset handshake a side in reset, or one that sees the other's flag, stops and raises its
// flag while its pointer stays put. The reader answers by setting its pointer to the writer's
// pointer plus one, a value no running reader can hold, and the writer, once out of reset, clears
// its pointer and waits until the reader shows one, the answer to a cleared pointer. The writer
// then lowers its flag, the reader resumes at zero when it sees that flag low, and the writer
// resumes, or asks again if its reset or the reader's flag is up, once the reader's pointer reads
// zero.
module fifo_wr_ctrl #(
  parameter int AW = 6
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          push,
  output logic          full,
  output logic [AW-1:0] waddr,
  output logic [AW:0]   fill,
  output logic          running,
  output logic [AW:0]   wr_gray,
  output logic          wr_flag,
  input  logic [AW:0]   rd_gray,
  input  logic          rd_flag
);

  localparam logic [AW:0] GRAY_ONE = (AW + 1)'(1);

  // Reader's pointer and flag
  logic [AW:0] rd_gray_sync;
  logic        rd_flag_sync;
  logic [AW:0] rd_binary;

  bit_sync #(
    .WIDTH (AW + 1)
  ) u_rd_gray_sync (
    .clk (clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  bit_sync #(
    .WIDTH (1)
  ) u_rd_flag_sync (
    .clk (clk),
    .d   (rd_flag),
    .q   (rd_flag_sync)
  );

  always_comb begin
    for (int i = 0; i <= AW; i++) begin
      rd_binary[i] = ^(rd_gray_sync >> i);
    end
  end

  // Handshake states as {flag, cleared}
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b10;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] WAIT  = 2'b01;

  logic        flag_q;
  logic        cleared_q;
  logic [AW:0] gray_q;
  logic [AW:0] binary;
  logic [AW:0] binary_next;
  logic [AW:0] gray_next;
  logic        answered;
  logic        confirmed;
  logic        resumed;
  logic        resumed_q;
  logic        accept;
  logic        clear_pointer;

  // The Gray register is the only copy of the pointer, so what the reader answers always
  // matches what this side expects, even after power-up
  always_comb begin
    for (int i = 0; i <= AW; i++) begin
      binary[i] = ^(gray_q >> i);
    end
  end

  assign binary_next = binary + 1'b1;
  assign gray_next   = binary_next ^ (binary_next >> 1);

  assign answered  = rd_gray_sync == gray_next;
  assign confirmed = rd_gray_sync == GRAY_ONE;
  assign resumed   = rd_gray_sync == '0;

  assign running = ~flag_q & ~cleared_q & ~rst & ~rd_flag_sync;
  assign fill    = binary - rd_binary;
  assign accept  = push & ~full;

  // Full compared in Gray code, to keep the subtraction off the push path
  assign full = ~running | (gray_q == {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]});

  always_ff @(posedge clk) begin
    case ({flag_q, cleared_q})
      RUN: begin
        if (rst || rd_flag_sync) begin
          flag_q <= 1'b1;
        end
      end
      STOP: begin
        if (!rst && answered) begin
          cleared_q <= 1'b1;
        end
      end
      CLEAR: begin
        if (!rst && confirmed) begin
          flag_q <= 1'b0;
        end
      end
      WAIT: begin
        // The reader lowers its flag and clears its pointer on the same edge, and wire skew can
        // show the zero first, so the flag is read only once the zero has held for a cycle
        if (resumed) begin
          if (resumed_q) begin
            flag_q    <= rst | rd_flag_sync;
            cleared_q <= 1'b0;
          end
        end else if (rd_flag_sync && !confirmed) begin
          // A raised reader flag with a pointer other than zero or one answers nothing that
          // happened here, which only a power-up state can give, so ask again
          flag_q    <= 1'b1;
          cleared_q <= 1'b0;
        end
      end
      // Reached only from an unknown state in simulation
      default: begin
        flag_q    <= 1'b1;
        cleared_q <= 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    resumed_q <= resumed;
  end

  // Write pointer, held at zero while cleared
  assign clear_pointer = cleared_q | (flag_q & ~rst & answered);

  always_ff @(posedge clk) begin
    if (clear_pointer) begin
      gray_q <= '0;
    end else if (accept) begin
      gray_q <= gray_next;
    end
  end

  assign waddr   = binary[AW-1:0];
  assign wr_gray = gray_q;
  assign wr_flag = flag_q;

endmodule
