// Inferred RAMs against their synthesized netlist

module ram_mapping_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WRITES = 40000;
  localparam int SHAPES = 3;
  localparam string SHAPE_NAME [SHAPES] = '{"512 x 144", "1024 x 36", "2048 x 9"};

  logic         write_clk = 1'b0;
  logic         read_clk = 1'b0;
  logic [2:0]   write_enable = '0;
  logic [10:0]  write_address = '0;
  logic [143:0] write_data = '0;
  logic [143:0] netlist_write_data;
  logic [2:0]   read_enable = '0;
  logic [10:0]  read_address = '0;
  logic [143:0] rtl_wide, netlist_wide;
  logic [35:0]  rtl_word, netlist_word;
  logic [8:0]   rtl_byte, netlist_byte;

  // Unrelated write and read clocks, as in the link and egress FIFOs
  always #3.333 write_clk = ~write_clk;
  always #10.1 read_clk = ~read_clk;

  // +plant=1 flips one bit of every word written to the netlist copy
  bit plant;
  initial plant = $test$plusargs("plant");
  assign netlist_write_data = write_data ^ (plant ? 144'h1 : 144'h0);

  ram_mapping_shapes rtl (
    .write_clk, .write_enable, .write_address, .write_data,
    .read_clk, .read_enable, .read_address,
    .read_data_wide(rtl_wide), .read_data_word(rtl_word), .read_data_byte(rtl_byte)
  );

  ram_mapping_shapes_netlist netlist (
    .write_clk, .write_enable, .write_address, .write_data(netlist_write_data),
    .read_clk, .read_enable, .read_address,
    .read_data_wide(netlist_wide), .read_data_word(netlist_word), .read_data_byte(netlist_byte)
  );

  // Writes and reads stay in opposite halves of each RAM, which swap every 2,000 writes while
  // both sides pause, so no read meets a write to its own word.
  bit half;
  bit pause;
  bit finished;

  // Shapes share one address bus, so the top address bit of every shape is set at once
  function automatic logic [10:0] in_half(input logic [10:0] address, input bit side);
    logic [10:0] result;
    result = address;
    result[8] = side;
    result[9] = side;
    result[10] = side;
    return result;
  endfunction

  initial begin
    half = 1'b0;
    pause = 1'b0;
    finished = 1'b0;
    for (int i = 0; i < WRITES; i++) begin
      @(negedge write_clk);
      if (i % 2000 == 0 && i > 0) begin
        write_enable = '0;
        pause = 1'b1;
        repeat (20) @(negedge write_clk);
        half = ~half;
        pause = 1'b0;
        @(negedge write_clk);
      end
      write_enable = 3'($urandom);
      write_address = in_half(11'($urandom), half);
      write_data = 144'({$urandom, $urandom, $urandom, $urandom, $urandom});
    end
    @(negedge write_clk);
    write_enable = '0;
    finished = 1'b1;
  end

  int compared [SHAPES];
  int mismatches [SHAPES];

  initial begin
    foreach (compared[shape]) begin
      compared[shape] = 0;
      mismatches[shape] = 0;
    end
  end

  // Compare the words read on the last rising edge, then set up the next read
  always @(negedge read_clk) begin
    if (read_enable[0]) begin
      compared[0]++;
      if (rtl_wide !== netlist_wide) begin
        mismatches[0]++;
        if (mismatches[0] <= 5)
          $display("[%0t] MISMATCH %s: rtl %h netlist %h", $time, SHAPE_NAME[0], rtl_wide, netlist_wide);
      end
    end
    if (read_enable[1]) begin
      compared[1]++;
      if (rtl_word !== netlist_word) begin
        mismatches[1]++;
        if (mismatches[1] <= 5)
          $display("[%0t] MISMATCH %s: rtl %h netlist %h", $time, SHAPE_NAME[1], rtl_word, netlist_word);
      end
    end
    if (read_enable[2]) begin
      compared[2]++;
      if (rtl_byte !== netlist_byte) begin
        mismatches[2]++;
        if (mismatches[2] <= 5)
          $display("[%0t] MISMATCH %s: rtl %h netlist %h", $time, SHAPE_NAME[2], rtl_byte, netlist_byte);
      end
    end

    if (pause || finished) begin
      read_enable <= '0;
    end else begin
      read_enable <= 3'($urandom);
      read_address <= in_half(11'($urandom), ~half);
    end
  end

  // Report each shape
  initial begin
    int passed;
    int failed;
    if (plant) $display("ram mapping: %0d writes on each of %0d shapes, netlist with a planted bit flip", WRITES, SHAPES);
    else $display("ram mapping: %0d writes on each of %0d shapes, netlist as synthesized", WRITES, SHAPES);
    wait (finished);
    repeat (4) @(negedge read_clk);
    passed = 0;
    failed = 0;
    for (int shape = 0; shape < SHAPES; shape++) begin
      if (mismatches[shape] == 0 && compared[shape] > 1000) begin
        passed++;
        $display("PASS %s: %0d reads equal", SHAPE_NAME[shape], compared[shape]);
      end else begin
        failed++;
        $display("FAIL %s: %0d of %0d reads differ", SHAPE_NAME[shape], mismatches[shape], compared[shape]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
