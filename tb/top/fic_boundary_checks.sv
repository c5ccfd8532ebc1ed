// Domain boundary checks

module fic_boundary_checks;
  timeunit 1ns;
  timeprecision 1ps;
  import fic_ref_pkg::*;

  // Plants force design signals from the testbench and count reset edges in blocking
  // assignments, one process per edge.
  /* verilator lint_off BLKSEQ */

  string plant;
  initial begin
    if (!$value$plusargs("plant_boundary=%s", plant)) plant = "";
    if (plant != "") $display("[%0t] boundary: planted fault %s", $time, plant);
  end

  // violations and clocks checked in reset, per check
  longint violations[string];
  longint clocks_in_reset[string];

  function automatic void violation(string check, string text);
    string message;
    if (!violations.exists(check)) violations[check] = 0;
    violations[check]++;
    if (violations[check] > 3) return;
    message = $sformatf("boundary %s: %s", check, text);
    $display("[%0t] ERROR %s", $time, message);
    if (model != null) model.errors.push_back(message);
  endfunction

  function automatic void checked_in_reset(string check);
    if (!clocks_in_reset.exists(check)) clocks_in_reset[check] = 0;
    clocks_in_reset[check]++;
  endfunction

  function automatic longint reset_clocks(string check);
    return clocks_in_reset.exists(check) ? clocks_in_reset[check] : 0;
  endfunction

  final begin
    foreach (violations[check])
      $display("boundary %s: %0d violations, %0d clocks checked in reset", check, violations[check],
               reset_clocks(check));
  end

  // count the reset edges of every domain
  longint core_resets;
  longint sram_resets;
  longint ethernet_resets;
  longint host_resets;
  longint shell_resets;
  longint link_resets[2];

  always @(negedge fic_top_tb.dut.core_rst_n) core_resets++;
  always @(negedge fic_top_tb.dut.sram_rst_n) sram_resets++;
  always @(negedge fic_top_tb.dut.ethernet_rst_n) ethernet_resets++;
  always @(negedge fic_top_tb.dut.host_rst_n) host_resets++;
  always @(negedge fic_top_tb.dut.shell_rst_n) shell_resets++;
  always @(negedge fic_top_tb.dut.link_a.fabric.link_rst_n) link_resets[0]++;
  always @(negedge fic_top_tb.dut.link_b.fabric.link_rst_n) link_resets[1]++;

  // link FIFO write, link clock
  function automatic void check_link_write(string check, logic link_rst_n, logic link_core_rst_n,
                                           logic beat_write, logic cell_commit);
    if (link_rst_n && link_core_rst_n) return;
    checked_in_reset(check);
    if (beat_write || cell_commit)
      violation(check, $sformatf("beat write %0b, commit %0b while the receiver reset is %0b and the FIFO write reset is %0b",
                                 beat_write, cell_commit, !link_rst_n, !link_core_rst_n));
  endfunction

  always @(posedge fic_top_tb.dut.link_a.fabric.link_clk)
    check_link_write("link_fifo_write_a", fic_top_tb.dut.link_a.fabric.link_rst_n,
                     fic_top_tb.dut.link_a.fabric.link_core_rst_n, fic_top_tb.dut.link_a.fabric.beat_write,
                     fic_top_tb.dut.link_a.fabric.cell_commit);

  always @(posedge fic_top_tb.dut.link_b.fabric.link_clk)
    check_link_write("link_fifo_write_b", fic_top_tb.dut.link_b.fabric.link_rst_n,
                     fic_top_tb.dut.link_b.fabric.link_core_rst_n, fic_top_tb.dut.link_b.fabric.beat_write,
                     fic_top_tb.dut.link_b.fabric.cell_commit);

  // Link reset edges. Both reset chains of a receiver take their requests on its link clock
  // alone, so every change of link_rst_n and link_core_rst_n must fall in the time step of a
  // link clock edge. The check looks 1 ps after the change, so the edge and the change may come
  // in either order within the step. The initial value at time 0 is not a change.
  realtime link_edge_time[2];
  longint  link_reset_changes[2];

  initial link_edge_time = '{-1.0, -1.0};

  always @(posedge fic_top_tb.dut.link_a.fabric.link_clk) link_edge_time[0] = $realtime;
  always @(posedge fic_top_tb.dut.link_b.fabric.link_clk) link_edge_time[1] = $realtime;

  task automatic check_reset_edge(string check, bit link, string reset, logic value);
    realtime changed;
    changed = $realtime;
    if (changed == 0.0) return;
    link_reset_changes[link]++;
    checked_in_reset(check);
    #0.001;
    if (link_edge_time[link] != changed)
      violation(check, $sformatf("%s changed to %b %0.3f ns after the last link clock edge", reset, value,
                                 changed - link_edge_time[link]));
  endtask

  always @(posedge fic_top_tb.dut.link_a.fabric.link_rst_n or negedge fic_top_tb.dut.link_a.fabric.link_rst_n)
    check_reset_edge("link_reset_edge_a", 1'b0, "link_rst_n", fic_top_tb.dut.link_a.fabric.link_rst_n);
  always @(posedge fic_top_tb.dut.link_a.fabric.link_core_rst_n or negedge fic_top_tb.dut.link_a.fabric.link_core_rst_n)
    check_reset_edge("link_reset_edge_a", 1'b0, "link_core_rst_n", fic_top_tb.dut.link_a.fabric.link_core_rst_n);
  always @(posedge fic_top_tb.dut.link_b.fabric.link_rst_n or negedge fic_top_tb.dut.link_b.fabric.link_rst_n)
    check_reset_edge("link_reset_edge_b", 1'b1, "link_rst_n", fic_top_tb.dut.link_b.fabric.link_rst_n);
  always @(posedge fic_top_tb.dut.link_b.fabric.link_core_rst_n or negedge fic_top_tb.dut.link_b.fabric.link_core_rst_n)
    check_reset_edge("link_reset_edge_b", 1'b1, "link_core_rst_n", fic_top_tb.dut.link_b.fabric.link_core_rst_n);

  final
    $display("boundary link_reset_edge: %0d reset changes on link A, %0d on link B, each checked against its link clock",
             link_reset_changes[0], link_reset_changes[1]);

  // link FIFO read, the core taking beats
  always @(posedge fic_top_tb.dut.core_clk) begin
    if (!fic_top_tb.dut.core_rst_n) begin
      for (int link = 0; link < 2; link++) begin
        string check;
        check = link == 0 ? "link_fifo_read_a" : "link_fifo_read_b";
        checked_in_reset(check);
        if (fic_top_tb.dut.link_beat_valid[link] || fic_top_tb.dut.link_beat_ready[link])
          violation(check, $sformatf("beat valid %0b, ready %0b while the core is in reset",
                                     fic_top_tb.dut.link_beat_valid[link], fic_top_tb.dut.link_beat_ready[link]));
      end
    end
  end

  // tier-2 request and response
  always @(posedge fic_top_tb.dut.core_clk) begin
    if (!fic_top_tb.dut.core_rst_n || !fic_top_tb.dut.sram_rst_n) begin
      checked_in_reset("t2_request");
      checked_in_reset("t2_response");
      if (fic_top_tb.dut.t2_request_valid)
        violation("t2_request", $sformatf("request while the core reset is %0b and the SRAM wrapper reset is %0b",
                                          !fic_top_tb.dut.core_rst_n, !fic_top_tb.dut.sram_rst_n));
      if (fic_top_tb.dut.t2_response_valid)
        violation("t2_response", $sformatf("response while the core reset is %0b and the SRAM wrapper reset is %0b",
                                           !fic_top_tb.dut.core_rst_n, !fic_top_tb.dut.sram_rst_n));
    end
  end

  // egress bridge write and MAC, every port
  for (genvar port = 0; port < 8; port++) begin : ports
    // The lane sees egress_ready through two registers, so it may offer a beat at the first two
    // core edges of a write side reset, which the bridge must refuse, and none after them.
    int write_reset_edges;

    always @(posedge fic_top_tb.dut.core_clk) begin
      if (fic_top_tb.dut.egress[port].bridge.bridge.bridge_rst_n) write_reset_edges = 0;
      else write_reset_edges++;
      if (!fic_top_tb.dut.egress[port].bridge.bridge.bridge_rst_n || !fic_top_tb.dut.core_rst_n) begin
        checked_in_reset($sformatf("egress_write_%0d", port));
        if (fic_top_tb.dut.egress[port].bridge.bridge.beat_write)
          violation($sformatf("egress_write_%0d", port),
                    $sformatf("beat written while the bridge write side reset is %0b and the core reset is %0b",
                              !fic_top_tb.dut.egress[port].bridge.bridge.bridge_rst_n, !fic_top_tb.dut.core_rst_n));
        if (fic_top_tb.dut.egress[port].bridge.bridge.beat_valid && write_reset_edges > 2)
          violation($sformatf("egress_write_%0d", port),
                    $sformatf("beat offered at the core edge %0d of the bridge write side reset", write_reset_edges));
      end
    end

    // The output register takes TX_CTL at each Ethernet clock, so the pin is checked once the
    // MAC has been in reset at one clock edge, at both edges of TXC as the PHY samples it.
    int mac_reset_edges;

    always @(posedge fic_top_tb.dut.ethernet_clk) begin
      if (!fic_top_tb.dut.egress[port].bridge.bridge.mac_rst_n) mac_reset_edges++;
      else mac_reset_edges = 0;
    end

    always @(fic_top_tb.rgmii_txc[port]) begin
      if (mac_reset_edges > 0 && !fic_top_tb.dut.egress[port].bridge.bridge.mac_rst_n) begin
        checked_in_reset($sformatf("mac_%0d", port));
        if (fic_top_tb.rgmii_tx_ctl[port] !== 1'b0)
          violation($sformatf("mac_%0d", port), $sformatf("TX_CTL is %b while the MAC is in reset",
                                                         fic_top_tb.rgmii_tx_ctl[port]));
      end
    end
  end

  // host FIFO pins, as the USB FIFO bridge samples them
  always @(posedge fic_top_tb.host_clk) begin
    if (!fic_top_tb.dut.host_rst_n || !fic_top_tb.dut.host.host_side_rst_n) begin
      checked_in_reset("host_fifo");
      if (fic_top_tb.host_rd_n !== 1'b1 || fic_top_tb.host_wr_n !== 1'b1 || fic_top_tb.host_oe_n !== 1'b1
          || fic_top_tb.dut.host.data_drive)
        violation("host_fifo", $sformatf("RD# %b, WR# %b, OE# %b, data driven %0b while the host domain is in reset",
                                         fic_top_tb.host_rd_n, fic_top_tb.host_wr_n, fic_top_tb.host_oe_n,
                                         fic_top_tb.dut.host.data_drive));
    end
  end

  // register requests to the core and to the shell registers
  always @(posedge fic_top_tb.dut.core_clk) begin
    if (!fic_top_tb.dut.core_rst_n) begin
      checked_in_reset("register_bus_core");
      if (fic_top_tb.dut.reg_request_valid)
        violation("register_bus_core", $sformatf("request to %03h while the core is in reset",
                                                 fic_top_tb.dut.reg_request_address));
    end
    if (!fic_top_tb.dut.shell_rst_n) begin
      checked_in_reset("register_bus_shell");
      if (fic_top_tb.dut.shell_request_valid)
        violation("register_bus_shell", $sformatf("request to %03h while the shell registers are in reset",
                                                  fic_top_tb.dut.shell_request_address));
    end
  end

  // half a period of the 150 MHz link clock
  localparam realtime LINK_HALF_PERIOD = 1.0e3 / 300.0;

  // Planted faults. Each either holds the logic behind a port in reset while its sender goes
  // on, or forces a transfer while the domain is in reset.
  task automatic force_in_core_reset(string name);
    wait (fic_top_tb.dut.core_pll.locked);
    @(posedge fic_top_tb.dut.core_clk iff !fic_top_tb.dut.core_rst_n);
    $display("[%0t] boundary: planted %s in the core reset", $time, name);
  endtask

  initial begin
    #1;
    case (plant)
      "": ;

      // hold the FIFO write side in reset while the receiver commits a cell
      "link_fifo_write_a": begin
        @(posedge fic_top_tb.dut.link_a.fabric.link_clk iff fic_top_tb.dut.link_a.fabric.beat_write);
        force fic_top_tb.dut.link_a.fabric.link_core_rst_n = 1'b0;
        $display("[%0t] boundary: link A FIFO write side held in reset", $time);
        repeat (40) @(posedge fic_top_tb.dut.link_a.fabric.link_clk);
        release fic_top_tb.dut.link_a.fabric.link_core_rst_n;
      end
      "link_fifo_write_b": begin
        @(posedge fic_top_tb.dut.link_b.fabric.link_clk iff fic_top_tb.dut.link_b.fabric.beat_write);
        force fic_top_tb.dut.link_b.fabric.link_core_rst_n = 1'b0;
        $display("[%0t] boundary: link B FIFO write side held in reset", $time);
        repeat (40) @(posedge fic_top_tb.dut.link_b.fabric.link_clk);
        release fic_top_tb.dut.link_b.fabric.link_core_rst_n;
      end

      // pull link A's receiver reset between two edges of its running clock
      "link_reset_edge_a": begin
        @(posedge fic_top_tb.dut.link_a.fabric.link_clk iff fic_top_tb.dut.link_a.fabric.beat_write);
        #(LINK_HALF_PERIOD);
        force fic_top_tb.dut.link_a.fabric.link_rst_n = 1'b0;
        $display("[%0t] boundary: link A link_rst_n forced low between two link clock edges", $time);
        repeat (4) @(posedge fic_top_tb.dut.link_a.fabric.link_clk);
        #(LINK_HALF_PERIOD);
        release fic_top_tb.dut.link_a.fabric.link_rst_n;
      end

      // offer a beat to the core in its reset
      "link_fifo_read_a": begin
        force_in_core_reset(plant);
        force fic_top_tb.dut.link_a.fabric.fifo.beat_valid = 1'b1;
        repeat (4) @(posedge fic_top_tb.dut.core_clk);
        release fic_top_tb.dut.link_a.fabric.fifo.beat_valid;
      end
      "link_fifo_read_b": begin
        force_in_core_reset(plant);
        force fic_top_tb.dut.link_b.fabric.fifo.beat_valid = 1'b1;
        repeat (4) @(posedge fic_top_tb.dut.core_clk);
        release fic_top_tb.dut.link_b.fabric.fifo.beat_valid;
      end

      // hold the SRAM wrapper in reset while the core initializes tier 2
      "t2_request": begin
        wait (fic_top_tb.dut.core_pll.locked);
        force fic_top_tb.dut.sram_rst_n = 1'b0;
        $display("[%0t] boundary: SRAM wrapper held in reset", $time);
        @(posedge fic_top_tb.dut.core_clk iff fic_top_tb.dut.core_rst_n);
        repeat (40) @(posedge fic_top_tb.dut.core_clk);
        release fic_top_tb.dut.sram_rst_n;
      end

      // return tier-2 data to the core in its reset
      "t2_response": begin
        force_in_core_reset(plant);
        force fic_top_tb.dut.sram.sequencer.response_valid = 1'b1;
        repeat (2) @(posedge fic_top_tb.dut.core_clk);
        release fic_top_tb.dut.sram.sequencer.response_valid;
      end

      // hold port 0's bridge write side in reset while its ready stays up
      "egress_write_0": begin
        wait (fic_top_tb.dut.egress[0].bridge.bridge.bridge_rst_n && fic_top_tb.dut.core_rst_n);
        force fic_top_tb.dut.egress[0].bridge.bridge.bridge_rst_n = 1'b0;
        force fic_top_tb.dut.egress[0].bridge.bridge.ethernet_active = 1'b1;
        $display("[%0t] boundary: port 0 bridge write side held in reset", $time);
        @(posedge fic_top_tb.dut.core_clk iff fic_top_tb.dut.egress[0].bridge.bridge.beat_valid);
        repeat (4) @(posedge fic_top_tb.dut.core_clk);
        release fic_top_tb.dut.egress[0].bridge.bridge.bridge_rst_n;
        release fic_top_tb.dut.egress[0].bridge.bridge.ethernet_active;
      end

      // start port 0's transmit enable in the Ethernet reset
      "mac_0": begin
        wait (fic_top_tb.dut.egress_pll.locked);
        @(posedge fic_top_tb.dut.ethernet_clk iff !fic_top_tb.dut.egress[0].bridge.bridge.mac_rst_n);
        force fic_top_tb.dut.egress[0].bridge.bridge.tx_enable = 1'b1;
        $display("[%0t] boundary: port 0 transmit enable forced in the Ethernet reset", $time);
        repeat (4) @(posedge fic_top_tb.dut.ethernet_clk);
        release fic_top_tb.dut.egress[0].bridge.bridge.tx_enable;
      end

      // strobe RD# in the host reset
      "host_fifo": begin
        @(posedge fic_top_tb.host_clk iff !fic_top_tb.dut.host_rst_n);
        force fic_top_tb.dut.host.read_strobe_n = 1'b0;
        $display("[%0t] boundary: RD# forced in the host reset", $time);
        repeat (2) @(posedge fic_top_tb.host_clk);
        release fic_top_tb.dut.host.read_strobe_n;
      end

      // present register requests in the core and shell resets
      "register_bus_core": begin
        force_in_core_reset(plant);
        force fic_top_tb.dut.host.reg_request_valid = 1'b1;
        @(posedge fic_top_tb.dut.core_clk);
        release fic_top_tb.dut.host.reg_request_valid;
      end
      "register_bus_shell": begin
        wait (fic_top_tb.dut.core_pll.locked);
        @(posedge fic_top_tb.dut.core_clk iff !fic_top_tb.dut.shell_rst_n);
        force fic_top_tb.dut.host.shell_request_valid = 1'b1;
        $display("[%0t] boundary: planted register_bus_shell in the shell reset", $time);
        @(posedge fic_top_tb.dut.core_clk);
        release fic_top_tb.dut.host.shell_request_valid;
      end

      default: $fatal(1, "boundary: no planted fault named %s", plant);
    endcase
  end

endmodule
