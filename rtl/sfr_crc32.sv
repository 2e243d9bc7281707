// CRC-32 update matrices for the frame check, most significant bit first.
package sfr_crc32;

  import sfr_pkg::CRC_POLY;

  typedef logic [31:0][31:0]  state_matrix_t;   // [output bit] mask over the register bits
  typedef logic [31:0][127:0] block_matrix_t;   // [output bit] mask over four dwords, dword 0 first

  // SERIAL REFERENCE
  // Used only to build the constant matrices below.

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

  function automatic state_matrix_t zeros_matrix(input int dwords);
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

  // MATRICES

  localparam state_matrix_t ZEROS_1 = zeros_matrix(1);
  localparam state_matrix_t ZEROS_2 = zeros_matrix(2);
  localparam state_matrix_t ZEROS_3 = zeros_matrix(3);
  localparam state_matrix_t ZEROS_4 = zeros_matrix(4);
  localparam block_matrix_t DATA_4 = data_matrix();

  // APPLY
  // Each output bit is one XOR reduction, so synthesis builds balanced trees rather than the serial chain.

  function automatic logic [31:0] crc32_state(input state_matrix_t matrix, input logic [31:0] crc);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(crc & matrix[row]);
    end
    return result;
  endfunction

  // Data term of up to four dwords placed at the high slots, leading slots zero.
  function automatic logic [31:0] crc32_data(input logic [3:0][31:0] data);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(data & DATA_4[row]);
    end
    return result;
  endfunction

endpackage
