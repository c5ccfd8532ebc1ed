// Host bridge and shell register testbench

module host_tb;

  import fic_pkg::*;

  localparam int COUNT_BITS = 16;

  // clocks
  logic host_clk = 0;
  logic core_clk = 0;
  bit   host_clock_stopped = 0;

  always begin
    #8.333;
    if (!host_clock_stopped) host_clk = ~host_clk;
  end
  always #10 core_clk = ~core_clk;

  // resets
  logic host_rst_n  = 1;
  logic shell_rst_n = 1;
  logic core_rst_n  = 1;

  initial begin
    #1;
    host_rst_n  = 0;
    shell_rst_n = 0;
    core_rst_n  = 0;
  end

  // Reset the handshake's core side on the core clock, as the reset control does in the core
  // clock that requests a host reset
  logic handshake_rst_n = 0;

  always @(posedge core_clk or negedge shell_rst_n) begin
    if (!shell_rst_n) handshake_rst_n <= 1'b0;
    else              handshake_rst_n <= host_rst_n;
  end

  // pins
  wire  [7:0] host_data;
  logic       host_rxf_n;
  logic       host_txe_n;
  logic       host_rd_n;
  logic       host_wr_n;
  logic       host_oe_n;
  logic       host_siwu_n;

  // register ports
  logic        reg_request_valid;
  logic        reg_request_write;
  logic [11:0] reg_request_address;
  logic [31:0] reg_request_data;
  logic        reg_response_valid = 0;
  logic [31:0] reg_response_data  = '0;
  logic        shell_request_valid;
  logic        shell_request_write;
  logic [11:0] shell_request_address;
  logic [31:0] shell_request_data;
  logic [31:0] shell_response_data;

  // shell inputs
  logic                             core_pll_lock   = 0;
  logic                             egress_pll_lock = 0;
  logic [LINKS-1:0]                 link_aligned    = '0;
  logic [LINKS-1:0][COUNT_BITS-1:0] crc_drops       = '0;
  logic [LINKS-1:0][COUNT_BITS-1:0] lost_cells      = '0;
  logic [COUNT_BITS-1:0]            sram_phase_errors = '0;
  logic [PORTS-1:0]                 frame_transmitted = '0;
  logic                             core_reset_command;
  logic                             ethernet_reset_command;

  fic_host_bridge dut (
    .host_clk,
    .host_rst_n,
    .host_data,
    .host_rxf_n,
    .host_txe_n,
    .host_rd_n,
    .host_wr_n,
    .host_oe_n,
    .host_siwu_n,
    .core_clk,
    .handshake_rst_n,
    .core_rst_n,
    .reg_request_valid,
    .reg_request_write,
    .reg_request_address,
    .reg_request_data,
    .reg_response_valid,
    .reg_response_data,
    .shell_request_valid,
    .shell_request_write,
    .shell_request_address,
    .shell_request_data,
    .shell_response_data
  );

  fic_shell_registers #(
    .COUNT_BITS (COUNT_BITS)
  ) registers (
    .clk                    (core_clk),
    .rst_n                  (shell_rst_n),
    .count_rst_n            (core_rst_n),
    .request_valid          (shell_request_valid),
    .request_write          (shell_request_write),
    .request_address        (shell_request_address),
    .request_data           (shell_request_data),
    .response_data          (shell_response_data),
    .core_pll_lock,
    .egress_pll_lock,
    .link_aligned,
    .core_reset_command,
    .ethernet_reset_command,
    .crc_drops,
    .lost_cells,
    .sram_phase_errors,
    .frame_transmitted
  );

  usb_fifo_model usb (
    .host_clk,
    .host_data,
    .host_rxf_n,
    .host_txe_n,
    .host_rd_n,
    .host_wr_n,
    .host_oe_n,
    .host_siwu_n,
    .fpga_driving (dut.data_drive)
  );

  // Core register responder

  logic [31:0] core_registers [512];
  int          errors;
  int          core_requests;
  int          core_writes;
  int          reply_delay;
  int          core_reset_commands;
  int          ethernet_reset_commands;
  int          passed;
  int          failed;
  bit          pending;
  bit          pending_write;
  logic [11:0] pending_address;
  logic [31:0] pending_data;
  int          countdown;

  initial begin
    foreach (core_registers[i]) core_registers[i] = '0;
    errors                  = 0;
    core_requests           = 0;
    core_writes             = 0;
    reply_delay             = -1;
    core_reset_commands     = 0;
    ethernet_reset_commands = 0;
    passed                  = 0;
    failed                  = 0;
    pending                 = 0;
  end

  // Answer within 1 to 8 clocks, one request at a time
  always @(posedge core_clk) begin
    reg_response_valid <= 1'b0;
    if (!core_rst_n) begin
      pending = 0;
      if (reg_request_valid) begin
        errors++;
        $display("%0t error: core request while the core is in reset", $time);
      end
    end else begin
      if (reg_request_valid) begin
        core_requests++;
        if (pending) begin
          errors++;
          $display("%0t error: second core request outstanding", $time);
        end
        if (reg_request_address >= 12'h800) begin
          errors++;
          $display("%0t error: shell address %03h sent to the core", $time, reg_request_address);
        end
        pending         = 1;
        pending_write   = reg_request_write;
        pending_address = reg_request_address;
        pending_data    = reg_request_data;
        countdown       = reply_delay >= 0 ? reply_delay : $urandom_range(7);
      end else if (pending) begin
        countdown--;
      end
      if (pending && countdown <= 0) begin
        pending = 0;
        reg_response_valid <= 1'b1;
        reg_response_data  <= pending_write ? '0 : core_registers[pending_address[10:2]];
        if (pending_write) begin
          core_registers[pending_address[10:2]] = pending_data;
          core_writes++;
        end
      end
    end
  end

  // Clear the link and SRAM counts with the core reset, as their sources do
  always @(negedge core_rst_n) begin
    crc_drops         = '0;
    lost_cells        = '0;
    sram_phase_errors = '0;
  end

  // Tally CRC_DROPS_B increments from the clock of its host write on
  logic [COUNT_BITS-1:0] crc_drops_b_last = '0;
  int                    crc_drops_b_tally = 0;
  always @(posedge core_clk) begin
    logic [COUNT_BITS-1:0] delta;
    delta = crc_drops[1] - crc_drops_b_last;
    crc_drops_b_last = crc_drops[1];
    if (shell_request_valid && shell_request_write && shell_request_address == 12'h80C)
      crc_drops_b_tally = 0;
    crc_drops_b_tally += int'(delta);
  end

  // Measure each request from its toggle on the host side to the reply toggle seen there
  realtime request_time;
  realtime longest_request = 0;
  bit      request_clean   = 0;
  always @(dut.request_toggle) begin
    request_time  = $realtime;
    request_clean = core_rst_n && host_rst_n;
  end
  always @(negedge core_rst_n or negedge host_rst_n) request_clean = 0;
  always @(dut.reply_toggle_sync[1]) begin
    if (request_clean && $realtime - request_time > longest_request)
      longest_request = $realtime - request_time;
  end

  always @(posedge core_clk) begin
    if (core_reset_command)     core_reset_commands++;
    if (ethernet_reset_command) ethernet_reset_commands++;
  end

  // Host model

  task automatic send_bytes(input byte unsigned bytes[$]);
    foreach (bytes[i]) usb.to_fpga.push_back(bytes[i]);
  endtask

  task automatic collect(input int count, output byte unsigned bytes[$], input int limit_ns);
    int waited;
    waited = 0;
    while (usb.from_fpga.size() < count && waited < limit_ns) begin
      #10;
      waited += 10;
    end
    bytes.delete();
    while (usb.from_fpga.size() > 0 && bytes.size() < count) bytes.push_back(usb.from_fpga.pop_front());
    if (bytes.size() < count) begin
      errors++;
      $display("%0t error: %0d of %0d reply bytes", $time, bytes.size(), count);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    byte unsigned reply[$];
    send_bytes('{8'h57, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]});
    collect(1, reply, 20000);
    if (reply.size() == 1 && reply[0] != 8'h4B) begin
      errors++;
      $display("%0t error: write reply %02h", $time, reply[0]);
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    byte unsigned reply[$];
    send_bytes('{8'h52, address[15:8], address[7:0]});
    collect(4, reply, 20000);
    data = '0;
    foreach (reply[i]) data = {data[23:0], reply[i]};
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_register(address, data);
    if (data !== want) begin
      errors++;
      $display("%0t error: read %04h gave %08h, expected %08h", $time, address, data, want);
    end
  endtask

  task automatic check(input string name, input int errors_before);
    int total;
    total = errors + usb.errors;
    if (total == errors_before) begin
      passed++;
      $display("%0t PASS %s", $time, name);
    end else begin
      failed++;
      $display("%0t FAIL %s (%0d errors)", $time, name, total - errors_before);
    end
  endtask

  // Tests

  initial begin
    int          start;
    int          seed;
    int          writes_before;
    logic [31:0] data;
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    byte unsigned reply[$];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("host_tb: seed %0d", seed);

    #100;
    shell_rst_n = 1;
    host_rst_n  = 1;
    core_rst_n  = 1;
    #200;

    // Core registers
    start = 0;
    $display("%0t test core registers: 24 writes and reads", $time);
    for (int i = 0; i < 24; i++) begin
      addresses.push_back(12'($urandom_range(511) * 4));
      values.push_back($urandom());
      write_register({4'h0, addresses[i]}, values[i]);
    end
    foreach (addresses[i]) begin
      logic [31:0] want;
      want = values[i];
      for (int j = i + 1; j < addresses.size(); j++) if (addresses[j] == addresses[i]) want = values[j];
      expect_read({4'h0, addresses[i]}, want);
    end
    expect_read(16'hF004, core_registers[1]);
    check("core registers", start);

    // Shell registers
    start = errors + usb.errors;
    $display("%0t test shell registers", $time);
    core_pll_lock   = 1;
    link_aligned    = 2'b10;
    #100;
    expect_read(16'h0800, 32'h0000_0009);
    crc_drops[0] = 16'd5;
    lost_cells[1] = 16'd7;
    #100;
    expect_read(16'h0808, 5);
    expect_read(16'h0814, 7);
    write_register(16'h0808, 32'd100);
    crc_drops[0] = 16'd8;
    sram_phase_errors = 16'hFFFE;
    #100;
    sram_phase_errors = 16'h0001;
    #100;
    expect_read(16'h0808, 103);
    expect_read(16'h0818, 32'h0001_0001);
    for (int i = 0; i < 7; i++) begin
      @(posedge core_clk);
      #1 frame_transmitted = 8'b0000_1000;
      @(posedge core_clk);
      #1 frame_transmitted = 8'b0000_0000;
    end
    expect_read(16'h084C, 7);
    fork
      repeat (400) begin
        @(posedge core_clk);
        #1 crc_drops[1] = crc_drops[1] + 1'b1;
      end
      write_register(16'h080C, 32'd1000);
    join
    #100;
    expect_read(16'h080C, 32'd1000 + 32'(crc_drops_b_tally));
    $display("%0t   CRC_DROPS_B written during counting, %0d counted after", $time, crc_drops_b_tally);
    expect_read(16'h0848, 0);
    expect_read(16'h0900, 0);
    writes_before = core_writes;
    write_register(16'h0804, 32'h3);
    write_register(16'h0804, 32'h2);
    #200;
    if (core_reset_commands != 1 || ethernet_reset_commands != 2) begin
      errors++;
      $display("%0t error: %0d core and %0d Ethernet reset commands", $time,
               core_reset_commands, ethernet_reset_commands);
    end
    if (core_writes != writes_before) begin
      errors++;
      $display("%0t error: shell write reached the core", $time);
    end
    check("shell registers", start);

    // Unknown command
    start = errors + usb.errors;
    $display("%0t test unknown command", $time);
    send_bytes('{8'h11});
    collect(1, reply, 20000);
    if (reply.size() == 1 && reply[0] != 8'h45) begin
      errors++;
      $display("%0t error: reply %02h to an unknown command", $time, reply[0]);
    end
    expect_read(16'h0800, 32'h0000_0009);
    check("unknown command", start);

    // Several commands queued at once
    start = errors + usb.errors;
    $display("%0t test queued commands", $time);
    send_bytes('{8'h57, 8'h00, 8'h40, 8'h12, 8'h34, 8'h56, 8'h78});
    send_bytes('{8'h52, 8'h00, 8'h40});
    send_bytes('{8'h52, 8'h08, 8'h08});
    collect(9, reply, 40000);
    if (reply.size() == 9 && !(reply[0] == 8'h4B && reply[1] == 8'h12 && reply[4] == 8'h78
                               && reply[8] == 8'd103)) begin
      errors++;
      $display("%0t error: queued replies %p", $time, reply);
    end
    check("queued commands", start);

    // Host reset in the middle of a write command, at both handshake phases
    start = errors + usb.errors;
    $display("%0t test host reset mid-command", $time);
    write_register(16'h0000, 32'h1111_0000);
    write_register(16'h0010, 32'h1111_0010);
    for (int phase = 0; phase < 2; phase++) begin
      int requests_before;
      requests_before = core_requests;
      send_bytes('{8'h57, 8'h00, 8'h10, 8'hAA});
      while (usb.to_fpga.size() != 0) #10;
      #50;
      host_rst_n = 0;
      send_bytes('{8'h52, 8'h00, 8'h10});
      repeat (20) begin
        @(posedge host_clk);
        if (!host_rd_n) begin
          errors++;
          $display("%0t error: byte read while in reset", $time);
        end
      end
      host_rst_n = 1;
      collect(4, reply, 20000);
      data = {reply[0], reply[1], reply[2], reply[3]};
      if (data != 32'h1111_0010 || core_requests != requests_before + 1) begin
        errors++;
        $display("%0t error: read %08h after a host reset, %0d core requests", $time, data,
                 core_requests - requests_before);
      end
    end
    check("host reset", start);

    // Host clock lost with a reset in mid-command
    start = errors + usb.errors;
    $display("%0t test host clock loss", $time);
    writes_before = core_writes;
    send_bytes('{8'h57, 8'h00, 8'h10, 8'hBB, 8'hCC});
    while (usb.to_fpga.size() != 0) #10;
    host_clock_stopped = 1;
    #40;
    host_rst_n = 0;
    #500;
    host_clock_stopped = 0;
    #100;
    host_rst_n = 1;
    expect_read(16'h0010, 32'h1111_0010);
    if (core_writes != writes_before) begin
      errors++;
      $display("%0t error: discarded write reached the core", $time);
    end
    check("host clock loss", start);

    // Core reset: shell registers still served, core requests wait
    start = errors + usb.errors;
    $display("%0t test core reset", $time);
    @(posedge core_clk);
    #1 core_rst_n = 0;
    expect_read(16'h0800, 32'h0000_0009);
    expect_read(16'h084C, 7);
    core_registers[8] = 32'hCAFE_0008;
    send_bytes('{8'h52, 8'h00, 8'h20});
    #2000;
    if (usb.from_fpga.size() != 0) begin
      errors++;
      $display("%0t error: core read answered during core reset", $time);
    end
    @(posedge core_clk);
    #1 core_rst_n = 1;
    collect(4, reply, 20000);
    data = {reply[0], reply[1], reply[2], reply[3]};
    if (data != 32'hCAFE_0008) begin
      errors++;
      $display("%0t error: read after core reset gave %08h", $time, data);
    end
    check("core reset", start);

    // Core reset with a request outstanding
    start = errors + usb.errors;
    $display("%0t test core reset with a request outstanding", $time);
    reply_delay = 8;
    send_bytes('{8'h52, 8'h00, 8'h20});
    while (!reg_request_valid) @(posedge core_clk);
    repeat (3) @(posedge core_clk);
    #1 core_rst_n = 0;
    collect(4, reply, 20000);
    data = {reply[0], reply[1], reply[2], reply[3]};
    if (data != 0) begin
      errors++;
      $display("%0t error: abandoned read gave %08h", $time, data);
    end
    reply_delay = 0;
    #200;
    @(posedge core_clk);
    #1 core_rst_n = 1;
    expect_read(16'h0020, 32'hCAFE_0008);
    reply_delay = -1;
    check("core reset outstanding", start);

    // Core reset in the clock in which the request is presented
    start = errors + usb.errors;
    $display("%0t test core reset in the request clock", $time);
    send_bytes('{8'h52, 8'h00, 8'h20});
    @(posedge reg_request_valid);
    #1 core_rst_n = 0;
    collect(4, reply, 20000);
    data = {reply[0], reply[1], reply[2], reply[3]};
    if (data != 0) begin
      errors++;
      $display("%0t error: read cut off in its request clock gave %08h", $time, data);
    end
    #200;
    @(posedge core_clk);
    #1 core_rst_n = 1;
    expect_read(16'h0020, 32'hCAFE_0008);
    check("core reset in the request clock", start);

    // First clock after each reset
    start = errors + usb.errors;
    $display("%0t test first clock after reset", $time);
    host_rst_n = 0;
    send_bytes('{8'h57, 8'h00, 8'h30, 8'h0F, 8'h0E, 8'h0D, 8'h0C});
    #100;
    @(posedge host_clk);
    #1 host_rst_n = 1;
    collect(1, reply, 20000);
    @(posedge core_clk);
    #1 core_rst_n = 0;
    send_bytes('{8'h52, 8'h00, 8'h30});
    #500;
    @(posedge core_clk);
    #1 core_rst_n = 1;
    collect(4, reply, 20000);
    data = {reply[0], reply[1], reply[2], reply[3]};
    if (data != 32'h0F0E_0D0C) begin
      errors++;
      $display("%0t error: read after reset gave %08h", $time, data);
    end
    check("first clock after reset", start);

    // Shell counters written before a core reset restart from zero, FRAMES_SENT is kept
    start = errors + usb.errors;
    $display("%0t test shell counters across a core reset", $time);
    crc_drops         = '{16'd6, 16'd4};
    lost_cells        = '{16'd3, 16'd2};
    sram_phase_errors = 16'd1;
    #100;
    write_register(16'h0808, 32'd500);
    write_register(16'h0814, 32'd70);
    write_register(16'h0818, 32'd9);
    write_register(16'h084C, 32'd20);
    crc_drops[0] = 16'd6;
    #100;
    expect_read(16'h0808, 502);
    expect_read(16'h0814, 70);
    expect_read(16'h0818, 9);
    @(posedge core_clk);
    #1 core_rst_n = 0;
    for (int index = 0; index < 5; index++) expect_read(16'h0808 + 16'(4 * index), 0);
    write_register(16'h080C, 32'd33);
    expect_read(16'h080C, 0);
    expect_read(16'h084C, 20);
    @(posedge core_clk);
    #1 core_rst_n = 1;
    crc_drops[0]  = 16'd2;
    lost_cells[1] = 16'd1;
    #100;
    expect_read(16'h0808, 2);
    expect_read(16'h080C, 0);
    expect_read(16'h0810, 0);
    expect_read(16'h0814, 1);
    expect_read(16'h0818, 0);
    expect_read(16'h084C, 20);
    write_register(16'h0808, 32'd40);
    crc_drops[0] = 16'd5;
    #100;
    expect_read(16'h0808, 43);
    check("shell counters across a core reset", start);

    // Summary
    $display("host_tb: %0d core requests, longest request %0.1f ns from toggle to reply seen",
             core_requests, longest_request);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host_tb failed");
    $finish;
  end

  // Guard against a hang
  initial begin
    #20ms;
    $display("host_tb: time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "host_tb time limit");
  end

endmodule
