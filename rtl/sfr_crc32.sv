// CRC-32 matrices and constants for the frame check, most significant bit first.
package sfr_crc32;

  import sfr_pkg::CRC_POLY;
  import sfr_pkg::CRC_RESIDUE;

  typedef logic [31:0][31:0]  state_matrix_t;   // [output bit] mask over the register bits
  typedef logic [31:0][127:0] block_matrix_t;   // [output bit] mask over four dwords, dword 0 first

  // SERIAL REFERENCE
  // Used only to build the constants below.

  function automatic logic [31:0] crc32_dword(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    logic feedback;
    next = crc;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = next[31] ^ data[bit_index];
      next = {next[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'd0);
    end
    return next;
  endfunction

  // One zero dword taken back out of the register.
  function automatic logic [31:0] crc32_undo(input logic [31:0] crc);
    logic [31:0] previous;
    logic feedback;
    previous = crc;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      feedback = previous[0];
      previous = previous ^ (feedback ? CRC_POLY : 32'd0);
      previous = {feedback, previous[31:1]};
    end
    return previous;
  endfunction

  function automatic state_matrix_t undo_matrix();
    state_matrix_t matrix;
    for (int column = 0; column < 32; column++) begin
      logic [31:0] image;
      image = crc32_undo(32'd1 << column);
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = image[row];
      end
    end
    return matrix;
  endfunction

  function automatic block_matrix_t data_matrix();
    block_matrix_t matrix;
    for (int column = 0; column < 128; column++) begin
      logic [127:0] data;
      logic [31:0]  image;
      data = 128'd1 << column;
      image = '0;
      for (int index = 0; index < 4; index++) begin
        image = crc32_dword(image, data[32*index +: 32]);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = image[row];
      end
    end
    return matrix;
  endfunction

  // Residue of a good frame whose last dword is dword n - 1 of a word update, n = 0 to 6. Below 4
  // the update has run on through zero dwords, and above 4 it has stopped short of the frame end.
  function automatic logic [31:0] residue_target(input int dwords);
    logic [31:0] value;
    value = CRC_RESIDUE;
    for (int index = dwords; index < 4; index++) begin
      value = crc32_dword(value, 32'd0);
    end
    for (int index = 4; index < dwords; index++) begin
      value = crc32_undo(value);
    end
    return value;
  endfunction

  // MATRICES

  localparam block_matrix_t DATA_4 = data_matrix();
  localparam state_matrix_t UNDO_1 = undo_matrix();

  // APPLY
  // Each output bit is one XOR reduction, so synthesis builds balanced trees rather than the serial chain.

  function automatic logic [31:0] crc32_state(input state_matrix_t matrix, input logic [31:0] crc);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(crc & matrix[row]);
    end
    return result;
  endfunction

  // Four dwords run through a register that starts at zero. Leading zero dwords change nothing, so
  // fewer dwords are placed at the high slots, and a register value is folded into the first one.
  function automatic logic [31:0] crc32_data(input logic [3:0][31:0] data);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(data & DATA_4[row]);
    end
    return result;
  endfunction

endpackage
