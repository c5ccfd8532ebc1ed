// Memory macro testbench

module macro_tb;

  localparam int SHAPES = 13;

  // Depth, width and mask width of every shape under test
  localparam int SHAPE_DEPTH [SHAPES] = '{2048, 512, 512, 512, 2048, 2048, 8192, 256, 32768, 1024, 100, 4096, 16384};
  localparam int SHAPE_WIDTH [SHAPES] = '{ 576, 432,  84,  84,   11,   72,   16,  16,     3,   72,  40,    5,     1};
  localparam int SHAPE_MASK  [SHAPES] = '{   1,   4,   4,   1,    1,    1,    1,   2,     1,    4,   2,    1,     1};

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [SHAPES-1:0] done, failed;

  for (genvar shape = 0; shape < SHAPES; shape++) begin : g_shape
    macro_pair #(
      .DEPTH(SHAPE_DEPTH[shape]),
      .WIDTH(SHAPE_WIDTH[shape]),
      .MASK_WIDTH(SHAPE_MASK[shape]),
      .SEED(shape + 1)
    ) pair (
      .clk,
      .done(done[shape]),
      .failed(failed[shape])
    );
  end

  // Summarize once every shape has finished
  initial begin
    int passed, failures;
    $display("macro: comparing %0d shapes against the behavioral model", SHAPES);
    wait (&done);
    passed   = 0;
    failures = 0;
    for (int shape = 0; shape < SHAPES; shape++)
      if (failed[shape]) failures++;
      else passed++;
    $display("%0d passed, %0d failed", passed, failures);
    if (failures != 0) $fatal(1, "macro: mismatches found");
    $finish;
  end

endmodule
