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

  // Each column is the image of one register bit after so many zero dwords.
  function automatic state_matrix_t advance_matrix(input int dwords);
    state_matrix_t matrix;
    for (int column = 0; column < 32; column++) begin
      logic [31:0] image;
      image = 32'd1 << column;
      for (int index = 0; index < dwords; index++) begin
        image = crc32_dword(image, 32'd0);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = image[row];
      end
    end
    return matrix;
  endfunction

  // Dword k of a block is taken back by k zero dwords, so the block folds to the place of dword 0.
  function automatic block_matrix_t rewind_matrix();
    block_matrix_t matrix;
    for (int column = 0; column < 128; column++) begin
      logic [31:0] image;
      image = 32'd1 << (column % 32);
      for (int index = 0; index < column / 32; index++) begin
        image = crc32_undo(image);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = image[row];
      end
    end
    return matrix;
  endfunction

  // The value that reaches the residue after so many zero dwords.
  function automatic logic [31:0] residue_before(input int dwords);
    logic [31:0] value;
    value = CRC_RESIDUE;
    for (int index = 0; index < dwords; index++) begin
      value = crc32_undo(value);
    end
    return value;
  endfunction

  // MATRICES

  localparam state_matrix_t ADVANCE_1 = advance_matrix(1);
  localparam state_matrix_t ADVANCE_2 = advance_matrix(2);
  localparam state_matrix_t ADVANCE_3 = advance_matrix(3);
  localparam state_matrix_t ADVANCE_4 = advance_matrix(4);
  localparam block_matrix_t REWIND_4 = rewind_matrix();

  // APPLY
  // Feeding dwords 0 to n - 1 of the block into a register r leaves the value that r ^ fold reaches
  // after n zero dwords, so the block must be zero from dword n on. Each output bit is one XOR
  // reduction, so synthesis builds balanced trees rather than the serial chain.
  function automatic logic [31:0] crc32_rewind(input logic [3:0][31:0] data);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(data & REWIND_4[row]);
    end
    return result;
  endfunction

endpackage
