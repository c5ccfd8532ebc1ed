// PLL and reset control testbench

module clocks_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  // board clocks
  logic core_reference   = 1'b0;
  logic egress_reference = 1'b0;
  logic host_clk         = 1'b0;
  logic reference_on     = 1'b1;
  logic reset_n          = 1'b0;

  always #20    if (reference_on) core_reference = !core_reference;
  initial begin
    #7;
    forever #20 egress_reference = !egress_reference;
  end

  always #8.333 host_clk = !host_clk;

  logic sram_clk;
  logic core_clk;
  logic capture_clk;
  logic core_locked;
  logic ethernet_clk;
  logic ethernet_clk_90;
  logic egress_locked;

  fic_core_pll core_pll (
    .reference_clk (core_reference),
    .sram_clk      (sram_clk),
    .core_clk      (core_clk),
    .capture_clk   (capture_clk),
    .locked        (core_locked)
  );

  fic_egress_pll egress_pll (
    .reference_clk   (egress_reference),
    .ethernet_clk    (ethernet_clk),
    .ethernet_clk_90 (ethernet_clk_90),
    .locked          (egress_locked)
  );

  logic core_reset_command     = 1'b0;
  logic ethernet_reset_command = 1'b0;
  logic shell_rst_n;
  logic core_rst_n;
  logic ethernet_rst_n;
  logic host_rst_n;

  fic_reset_control resets (
    .reset_n                (reset_n),
    .core_clk               (core_clk),
    .core_locked            (core_locked),
    .core_reset_command     (core_reset_command),
    .shell_rst_n            (shell_rst_n),
    .core_rst_n             (core_rst_n),
    .ethernet_clk           (ethernet_clk),
    .ethernet_locked        (egress_locked),
    .ethernet_reset_command (ethernet_reset_command),
    .ethernet_rst_n         (ethernet_rst_n),
    .ethernet_hold          (),
    .ethernet_idle          (8'hFF),
    .host_clk               (host_clk),
    .host_rst_n             (host_rst_n)
  );

  // record the latest rising edge of each clock
  realtime sram_edge;
  realtime core_edge;
  realtime capture_edge;
  realtime ethernet_edge;
  realtime ethernet_90_edge;

  always @(posedge sram_clk)        sram_edge        = $realtime;
  always @(posedge core_clk)        core_edge        = $realtime;
  always @(posedge capture_clk)     capture_edge     = $realtime;
  always @(posedge ethernet_clk)    ethernet_edge    = $realtime;
  always @(posedge ethernet_clk_90) ethernet_90_edge = $realtime;

  function automatic bit near(input realtime value, input realtime expected);
    return value > expected - 0.002 && value < expected + 0.002;
  endfunction

  task automatic check_period(input string name, input realtime first, input realtime second,
                              input realtime expected);
    check(near(second - first, expected),
          $sformatf("%s period %0.3f ns, expected %0.3f", name, second - first, expected));
  endtask

  // measure two consecutive rising edges of a clock
  task automatic measure_core(output realtime first, output realtime second);
    @(posedge core_clk); first = $realtime;
    @(posedge core_clk); second = $realtime;
  endtask

  task automatic measure_sram(output realtime first, output realtime second);
    @(posedge sram_clk); first = $realtime;
    @(posedge sram_clk); second = $realtime;
  endtask

  task automatic measure_ethernet(output realtime first, output realtime second);
    @(posedge ethernet_clk); first = $realtime;
    @(posedge ethernet_clk); second = $realtime;
  endtask

  realtime first;
  realtime second;
  realtime assert_time;

  initial begin
    $display("clocks_tb: waiting for both PLLs to lock");
    #100 reset_n = 1'b1;
    wait (core_locked && egress_locked);
    check(!core_rst_n && !ethernet_rst_n, "domain resets released before their clocks ran");
    wait (core_rst_n && ethernet_rst_n && host_rst_n && shell_rst_n);
    $display("clocks_tb: locked and out of reset at %0.1f ns", $realtime);

    $display("clocks_tb: frequencies and phases");
    measure_core(first, second);
    check_period("core", first, second, 20.0);
    measure_sram(first, second);
    check_period("SRAM", first, second, 20.0 / 3.0);
    measure_ethernet(first, second);
    check_period("Ethernet", first, second, 8.0);
    @(posedge core_clk);
    #0.001;
    check(near(sram_edge, core_edge), "SRAM and core clocks do not share a rising edge");
    @(posedge capture_clk);
    #0.001;
    check(near(capture_edge - sram_edge, 20.0 / 3.0 / 32.0),
          $sformatf("capture clock lags by %0.3f ns, expected 0.208", capture_edge - sram_edge));
    @(posedge ethernet_clk_90);
    #0.001;
    check(near(ethernet_90_edge - ethernet_edge, 2.0),
          $sformatf("Ethernet 90 lags by %0.3f ns, expected 2.000", ethernet_90_edge - ethernet_edge));

    $display("clocks_tb: host command resets the core alone");
    @(posedge core_clk);
    core_reset_command <= 1'b1;
    @(posedge core_clk);
    core_reset_command <= 1'b0;
    @(posedge core_clk);
    #1 check(!core_rst_n, "core reset not asserted by the host command");
    check(shell_rst_n && ethernet_rst_n, "host core command reset another domain");
    repeat (4) @(posedge core_clk);
    #1 check(core_rst_n, "core reset not released after the host command");

    $display("clocks_tb: host command resets Ethernet alone");
    @(posedge core_clk);
    ethernet_reset_command <= 1'b1;
    @(posedge core_clk);
    ethernet_reset_command <= 1'b0;
    // the reset waits for the MACs to go idle, at least eight core clocks
    assert_time = $realtime;
    fork
      wait (!ethernet_rst_n);
      repeat (40) @(posedge core_clk);
    join_any
    disable fork;
    check(!ethernet_rst_n, "Ethernet reset not asserted by the host command");
    check($realtime - assert_time >= 8 * 20.0, "Ethernet reset did not wait for the MACs");
    check(core_rst_n && shell_rst_n, "host Ethernet command reset another domain");
    // the request holds until the core clock has seen the reset, three core clocks at most
    repeat (12) @(posedge ethernet_clk);
    #1 check(ethernet_rst_n, "Ethernet reset not released after the host command");

    $display("clocks_tb: core reference loss");
    reference_on = 1'b0;
    assert_time = $realtime;
    wait (!core_rst_n);
    check($realtime - assert_time < 150.0,
          $sformatf("core reset took %0.1f ns after the reference stopped", $realtime - assert_time));
    check(!core_locked, "core PLL still locked without a reference");
    check(ethernet_rst_n && shell_rst_n, "core lock loss reset another domain");
    #500 reference_on = 1'b1;
    wait (core_rst_n);
    $display("clocks_tb: relocked at %0.1f ns", $realtime);
    measure_core(first, second);
    check_period("core after relock", first, second, 20.0);
    @(posedge core_clk);
    #0.001;
    check(near(sram_edge, core_edge), "SRAM and core clocks do not share a rising edge after relock");

    $display("clocks_tb: reset pin");
    reset_n = 1'b0;
    #1 check(!core_rst_n && !ethernet_rst_n && !host_rst_n && !shell_rst_n,
             "reset pin did not assert every domain at once");
    #100 reset_n = 1'b1;
    wait (core_rst_n && ethernet_rst_n && host_rst_n && shell_rst_n);

    $display("clocks_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "clocks_tb: FAILED");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "clocks_tb: timed out");
  end

endmodule
