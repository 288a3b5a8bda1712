// Return lane framing and deskew storage
//
// Each return lane is framed on its own. Outside a frame only START and FEEDBACK markers are kept,
// and the lane's own header copy, corrected where it can be, sets the length of a START frame.
// Frame words are descrambled, tagged and sent toward rx_check, which keeps a short queue per lane
// and returns a credit for every word that it releases. Words that find no credit wait here, so
// this store and the queue in rx_check together hold DESKEW_DEPTH + 3 words of the lane.
module deskew #(
  parameter int LANE         = 0,
  parameter int DESKEW_DEPTH = 16,
  parameter int CREDITS      = 5
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,

  input  logic        flush,
  input  logic        credit,
  output logic        out_valid,
  output logic [33:0] out_word,
  output logic [5:0]  out_arrivals
);

  import lane_code_pkg::*;

  localparam int STORE_DEPTH  = DESKEW_DEPTH + 3 - CREDITS;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int STORED_BITS  = $clog2(STORE_DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(CREDITS + 1);

  // Word tags toward rx_check
  // A marker word carries {stamp, kind, number} in [11:0], the stamp being the lane's arrival count
  // with the marker in it. A header word carries its uncorrectable and corrected flags in [31:30]
  // above the corrected header.
  localparam logic [1:0] TAG_DATA   = 2'd0;
  localparam logic [1:0] TAG_MARKER = 2'd1;
  localparam logic [1:0] TAG_LAST   = 2'd2;
  localparam logic [1:0] TAG_FINAL  = 2'd3;

  localparam logic [26:0] START_PREFIX    = {START_CODE, 3'b000};
  localparam logic [26:0] FEEDBACK_PREFIX = {FEEDBACK_CODE, 3'b000};

  localparam logic [30:0] SEED         = lane_seed(LANE);
  localparam logic [31:0] HEADER_KEY   = scrambler_key(SEED);
  localparam logic [30:0] PAYLOAD_SEED = scrambler_next(SEED);

  // Flush
  // rx_check sends its decision for the next cycle. The register sits here, in the lane, so that the
  // paths from it into the store and in_ready stay local.
  logic flushing;

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b1;
    end else begin
      flushing <= flush;
    end
  end

  // Input word
  // Every word is decoded as a header with the first key after a marker, because only the framing
  // stage knows which word is the header.
  logic        take;
  logic [29:0] header_word;
  logic [4:0]  syndrome;
  logic        parity;
  logic [5:0]  arrivals;

  assign take = in_valid && in_ready;
  assign header_word = in_data[29:0] ^ HEADER_KEY[29:0];
  assign parity = ^header_word;
  assign syndrome = header_word[28:24] ^ header_check(header_word[23:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrivals <= '0;
    end else if (take) begin
      arrivals <= arrivals + 6'd1;
    end
  end

  assign out_arrivals = arrivals;

  // Framing stage
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_start;
  logic        word_feedback;
  logic [4:0]  word_syndrome;
  logic        word_parity;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word_data <= in_data;
      word_start <= in_data[31:5] == START_PREFIX;
      word_feedback <= in_data[31:5] == FEEDBACK_PREFIX;
      word_syndrome <= syndrome;
      word_parity <= parity;
    end
  end

  // Header correction
  logic [23:0] header;
  logic        header_corrected;
  logic        header_uncorrectable;

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      header[j] = word_data[j] ^ HEADER_KEY[j] ^ (word_parity && word_syndrome == HEADER_POSITIONS[j]);
    end
  end

  assign header_corrected = word_parity && word_syndrome[4:1] != 4'b1111;
  assign header_uncorrectable = word_parity ? word_syndrome[4:1] == 4'b1111 : word_syndrome != 5'd0;

  // Frame position
  typedef enum logic [2:0] {
    HUNT,
    HEADER,
    PAYLOAD,
    CRC,
    FEEDBACK
  } frame_t;

  frame_t      frame;
  frame_t      frame_next;
  logic [5:0]  remaining;
  logic [30:0] scrambler;
  logic [31:0] descrambled;
  logic        entry_valid;
  logic [33:0] entry;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      descrambled[i] = word_data[i] ^ (^(SCRAMBLER_KEY_ROWS[i] & scrambler));
    end
  end

  always_comb begin
    frame_next = frame;
    entry_valid = 1'b0;
    entry = {TAG_DATA, descrambled};
    if (word_valid) begin
      case (frame)
        HUNT: begin
          if (word_start || word_feedback) begin
            entry_valid = 1'b1;
            entry = {TAG_MARKER, 20'd0, arrivals, word_feedback, word_data[4:0]};
            frame_next = word_feedback ? FEEDBACK : HEADER;
          end
        end
        HEADER: begin
          entry_valid = 1'b1;
          entry = {TAG_DATA, header_uncorrectable, header_corrected, 6'd0, header};
          frame_next = PAYLOAD;
        end
        PAYLOAD: begin
          entry_valid = 1'b1;
          if (remaining == 6'd0) begin
            entry = {TAG_FINAL, descrambled};
            frame_next = CRC;
          end
        end
        CRC: begin
          entry_valid = 1'b1;
          entry = {TAG_LAST, descrambled};
          frame_next = HUNT;
        end
        default: begin
          entry_valid = 1'b1;
          entry = {TAG_LAST, word_data};
          frame_next = HUNT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      frame <= HUNT;
    end else begin
      frame <= frame_next;
    end
  end

  // Payload words left after the current one, and the scrambler for the next payload word
  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (frame == HEADER) begin
        remaining <= header[9:4];
      end else begin
        remaining <= remaining - 6'd1;
      end
      if (frame == HUNT) begin
        scrambler <= PAYLOAD_SEED;
      end else if (frame != HEADER) begin
        for (int i = 0; i < 31; i++) begin
          scrambler[i] <= ^(SCRAMBLER_NEXT_ROWS[i] & scrambler);
        end
      end
    end
  end

  // Store and credits
  logic [33:0]             store [STORE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [STORED_BITS-1:0]  stored;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    stored_any;
  logic                    send;
  logic                    store_write;
  logic                    store_read;

  assign stored_any = stored != '0;
  assign store_read = !flushing && credits != '0 && stored_any;
  assign send = store_read || (!flushing && credits != '0 && entry_valid);
  assign store_write = !flushing && entry_valid && (stored_any || credits == '0);

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store_write != store_read) begin
        stored <= store_write ? stored + 1'b1 : stored - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= (send == credit) ? credits : (send ? credits - 1'b1 : credits + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  logic [33:0] store_head;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_head = store_head | (store[i] & {34{read_pointer == POINTER_BITS'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_word <= stored_any ? store_head : entry;
    end
  end

  // Input ready
  // The word in the framing stage counts as stored, whatever the framing makes of it, which keeps
  // the framing decision off this path. Instead of adding the framing word, the take and the read
  // to the count and comparing, we keep registered flags for a count below STORE_DEPTH and one and
  // two below it, loaded from the count's next value, and pick one. The read settles last.
  localparam int BOUND_BITS = STORED_BITS + 1;

  logic below_depth;
  logic below_depth_less_one;
  logic below_depth_less_two;
  logic within_depth;
  logic ready_with_read;
  logic ready_without_read;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      below_depth <= 1'b1;
      below_depth_less_one <= 1'b1;
      below_depth_less_two <= 1'b1;
    end else if (store_write && !store_read) begin
      below_depth <= BOUND_BITS'(stored) < BOUND_BITS'(STORE_DEPTH - 1);
      below_depth_less_one <= BOUND_BITS'(stored) < BOUND_BITS'(STORE_DEPTH - 2);
      below_depth_less_two <= BOUND_BITS'(stored) < BOUND_BITS'(STORE_DEPTH - 3);
    end else if (store_read && !store_write) begin
      below_depth <= BOUND_BITS'(stored) < BOUND_BITS'(STORE_DEPTH + 1);
      below_depth_less_one <= BOUND_BITS'(stored) < BOUND_BITS'(STORE_DEPTH);
      below_depth_less_two <= BOUND_BITS'(stored) < BOUND_BITS'(STORE_DEPTH - 1);
    end else begin
      below_depth <= BOUND_BITS'(stored) < BOUND_BITS'(STORE_DEPTH);
      below_depth_less_one <= BOUND_BITS'(stored) < BOUND_BITS'(STORE_DEPTH - 1);
      below_depth_less_two <= BOUND_BITS'(stored) < BOUND_BITS'(STORE_DEPTH - 2);
    end
  end

  // The store never holds more than STORE_DEPTH words, so this is true in use. It covers a read with
  // neither a framing word nor a take, and keeps the ready exact for any count.
  assign within_depth = BOUND_BITS'(stored) < BOUND_BITS'(STORE_DEPTH + 1);

  always_comb begin
    case ({word_valid, take})
      2'b00: begin
        ready_with_read = within_depth;
        ready_without_read = below_depth;
      end
      2'b11: begin
        ready_with_read = below_depth_less_one;
        ready_without_read = below_depth_less_two;
      end
      default: begin
        ready_with_read = below_depth;
        ready_without_read = below_depth_less_one;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= flushing || (store_read ? ready_with_read : ready_without_read);
    end
  end

endmodule
