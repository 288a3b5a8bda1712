// Lane word codes shared by the transmit and receive paths
package lane_code_pkg;

  // Marker codes in bits 31:8 of a lane word
  localparam logic [23:0] START_CODE    = 24'h5CB5E1;
  localparam logic [23:0] TRAIN_CODE    = 24'h5C7A2D;
  localparam logic [23:0] FEEDBACK_CODE = 24'h5CFB33;
  localparam logic [23:0] ALIGN_CODE    = 24'h5CA1C6;

  // CRC-16 0x1021
  localparam logic [15:0] CRC_SEED = 16'hFFFF;

  function automatic logic [15:0] crc_bit(input logic [15:0] state, input logic data);
    return {state[14:0], 1'b0} ^ ({16{state[15] ^ data}} & 16'h1021);
  endfunction

  // Inverse of one zero bit
  function automatic logic [15:0] crc_unbit(input logic [15:0] state);
    return {state[0], state[15:1] ^ ({15{state[0]}} & 15'h0810)};
  endfunction

  // One beat, byte 0 first, each byte most significant bit first
  function automatic logic [15:0] crc_beat(input logic [15:0] state, input logic [127:0] data);
    logic [15:0] result;
    result = state;
    for (int k = 0; k < 16; k++) begin
      for (int b = 7; b >= 0; b--) begin
        result = crc_bit(result, data[8 * k + b]);
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] crc_zeros(input logic [15:0] state, input int bytes);
    logic [15:0] result;
    result = state;
    for (int i = 0; i < 8 * bytes; i++) begin
      result = crc_bit(result, 1'b0);
    end
    return result;
  endfunction

  // CRC matrices
  // Every CRC step is linear, so each is kept as a matrix whose row i selects the bits that make
  // bit i of the result.
  function automatic logic [15:0][127:0] crc_data_rows();
    logic [15:0][127:0] rows;
    logic [15:0] column;
    rows = '0;
    for (int j = 0; j < 128; j++) begin
      column = crc_beat(16'd0, 128'd1 << j);
      for (int i = 0; i < 16; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [15:0][15:0] crc_zeros_rows(input int bytes);
    logic [15:0][15:0] rows;
    logic [15:0] column;
    rows = '0;
    for (int j = 0; j < 16; j++) begin
      column = crc_zeros(16'd1 << j, bytes);
      for (int i = 0; i < 16; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  // Entry t takes back out the zero bytes after byte t of a beat
  function automatic logic [15:0][15:0][15:0] crc_unwind_rows();
    logic [15:0][15:0][15:0] rows;
    logic [15:0] column;
    rows = '0;
    for (int t = 0; t < 16; t++) begin
      for (int j = 0; j < 16; j++) begin
        column = 16'd1 << j;
        for (int b = 0; b < 8 * (15 - t); b++) begin
          column = crc_unbit(column);
        end
        for (int i = 0; i < 16; i++) begin
          rows[t][i][j] = column[i];
        end
      end
    end
    return rows;
  endfunction

  localparam logic [15:0][127:0] CRC_DATA_ROWS = crc_data_rows();
  localparam logic [15:0][15:0] CRC_STATE_ROWS = crc_zeros_rows(16);
  localparam logic [15:0][15:0][15:0] CRC_UNWIND_ROWS = crc_unwind_rows();

  // Header Hamming code
  // Header bit j takes the j-th position from 3 to 29 that is not a power of two.
  function automatic logic [23:0][4:0] header_positions();
    logic [23:0][4:0] positions;
    int bit_index;
    positions = '0;
    bit_index = 0;
    for (int position = 3; position < 30; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[bit_index] = 5'(position);
        bit_index++;
      end
    end
    return positions;
  endfunction

  localparam logic [23:0][4:0] HEADER_POSITIONS = header_positions();

  function automatic logic [4:0] header_check(input logic [23:0] header);
    logic [4:0] check;
    check = '0;
    for (int j = 0; j < 24; j++) begin
      check = check ^ ({5{header[j]}} & HEADER_POSITIONS[j]);
    end
    return check;
  endfunction

  // Overall parity above the check bits
  function automatic logic [5:0] header_ecc(input logic [23:0] header);
    logic [4:0] check;
    check = header_check(header);
    return {^{header, check}, check};
  endfunction

  // Scrambler x^31 + x^28 + 1
  function automatic logic [30:0] lane_seed(input int lane);
    return {4'(lane + 1), 27'h5A5A5A5};
  endfunction

  // 32 key bits, bit 0 first
  function automatic logic [31:0] scrambler_key(input logic [30:0] state);
    logic [30:0] s;
    logic [31:0] key;
    s = state;
    for (int i = 0; i < 32; i++) begin
      key[i] = s[30] ^ s[27];
      s = {s[29:0], key[i]};
    end
    return key;
  endfunction

  // State after one word
  function automatic logic [30:0] scrambler_next(input logic [30:0] state);
    logic [30:0] s;
    s = state;
    for (int i = 0; i < 32; i++) begin
      s = {s[29:0], s[30] ^ s[27]};
    end
    return s;
  endfunction

  // Scrambler matrices, row i selecting the state bits that make bit i
  function automatic logic [31:0][30:0] scrambler_key_rows();
    logic [31:0][30:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 31; j++) begin
      column = scrambler_key(31'd1 << j);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [30:0][30:0] scrambler_next_rows();
    logic [30:0][30:0] rows;
    logic [30:0] column;
    rows = '0;
    for (int j = 0; j < 31; j++) begin
      column = scrambler_next(31'd1 << j);
      for (int i = 0; i < 31; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][30:0] SCRAMBLER_KEY_ROWS = scrambler_key_rows();
  localparam logic [30:0][30:0] SCRAMBLER_NEXT_ROWS = scrambler_next_rows();

endpackage
