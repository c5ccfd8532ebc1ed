// Inferred RAM shapes for the mapping check

module ram_mapping_shapes (
  input  logic         write_clk,
  input  logic [2:0]   write_enable,
  input  logic [10:0]  write_address,
  input  logic [143:0] write_data,
  input  logic         read_clk,
  input  logic [2:0]   read_enable,
  input  logic [10:0]  read_address,
  output logic [143:0] read_data_wide,
  output logic [35:0]  read_data_word,
  output logic [8:0]   read_data_byte
);

  // link and egress FIFO shape, four 36-bit blocks side by side
  fic_dual_clock_ram #(.DEPTH(512), .WIDTH(144)) wide (
    .write_clk, .write_enable(write_enable[0]), .write_address(write_address[8:0]), .write_data,
    .read_clk, .read_enable(read_enable[0]), .read_address(read_address[8:0]), .read_data(read_data_wide)
  );

  fic_dual_clock_ram #(.DEPTH(1024), .WIDTH(36)) word (
    .write_clk, .write_enable(write_enable[1]), .write_address(write_address[9:0]), .write_data(write_data[35:0]),
    .read_clk, .read_enable(read_enable[1]), .read_address(read_address[9:0]), .read_data(read_data_word)
  );

  fic_dual_clock_ram #(.DEPTH(2048), .WIDTH(9)) narrow (
    .write_clk, .write_enable(write_enable[2]), .write_address(write_address), .write_data(write_data[8:0]),
    .read_clk, .read_enable(read_enable[2]), .read_address(read_address), .read_data(read_data_byte)
  );

endmodule
