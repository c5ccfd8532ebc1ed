// Fabric link functions

package fic_link_pkg;

  localparam int LANES = 10;
  localparam int WORD_BITS = 40;
  localparam int POINTER_BITS = 8;   // 128 cells and a wrap bit

  function automatic logic [31:0] gray_from_binary32(input logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  // Decode each bit as its own XOR tree rather than a ripple through all 32
  function automatic logic [31:0] binary_from_gray32(input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_from_binary(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] binary_from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    for (int i = 0; i < POINTER_BITS; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // CRC-32 over a whole link word as an XOR matrix. Row i gives the CRC bits
  // [31:0] and data bits [71:32] that feed result bit i, so each result bit
  // is one balanced XOR tree instead of a chain through every data bit. The
  // rows are kept in one flat vector because Icarus rejects packed array parameters.
  function automatic logic [32*72-1:0] crc32_matrix(input int data_bits);
    logic [32*72-1:0] matrix;
    matrix = '0;
    for (int column = 0; column < 32 + data_bits; column++) begin
      logic [31:0] crc;
      logic [39:0] data;
      crc = '0;
      data = '0;
      if (column < 32) crc[column] = 1'b1;
      else data[column - 32] = 1'b1;
      for (int i = data_bits - 1; i >= 0; i--) crc = fic_pkg::crc32_bit(crc, data[i]);
      for (int row = 0; row < 32; row++) matrix[72*row + column] = crc[row];
    end
    return matrix;
  endfunction

  localparam logic [32*72-1:0] CRC32_MATRIX_40 = crc32_matrix(40);
  localparam logic [32*72-1:0] CRC32_MATRIX_24 = crc32_matrix(24);
  localparam logic [32*72-1:0] CRC32_MATRIX_8  = crc32_matrix(8);

  function automatic logic [31:0] crc32_word40(input logic [31:0] crc, input logic [39:0] data);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) result[row] = ^({data, crc} & CRC32_MATRIX_40[72*row +: 72]);
    return result;
  endfunction

  function automatic logic [31:0] crc32_word24(input logic [31:0] crc, input logic [23:0] data);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) result[row] = ^({16'h0, data, crc} & CRC32_MATRIX_24[72*row +: 72]);
    return result;
  endfunction

  function automatic logic [31:0] crc32_word8(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) result[row] = ^({32'h0, data, crc} & CRC32_MATRIX_8[72*row +: 72]);
    return result;
  endfunction

endpackage
