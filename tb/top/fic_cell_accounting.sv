// Cell accounting per link

`define FIC_EMULATOR_A fic_top_tb.link_a
`define FIC_EMULATOR_B fic_top_tb.link_b
`define FIC_FABRIC_A   fic_top_tb.dut.link_a.fabric
`define FIC_FABRIC_B   fic_top_tb.dut.link_b.fabric

module fic_cell_accounting;
  import fic_pkg::*;

  // The monitor keeps its tallies in blocking assignments within one process per clock.
  /* verilator lint_off BLKSEQ */

  localparam real    SETTLE_NS  = 2_000.0;
  localparam longint CELL_BEATS = longint'(BEATS_PER_CELL);

  // the terms of F + S - W = T + C + L, as running totals
  typedef struct {
    longint finished;
    longint spurious;
    longint swallowed;
    longint taken;
    longint crc_drops;
    longint lost_cells;
  } tally_t;

  logic   clk;
  logic   rst_n;
  longint beats_taken[LINKS];
  real    quiet_since[LINKS];
  bit     point_taken[LINKS];
  bit     have_baseline[LINKS];
  tally_t baseline[LINKS];
  longint excuses_before[LINKS];
  bit     touched[LINKS];
  longint starts_seen[LINKS];
  bit     stopped_seen[LINKS];

  // results, read by the tests
  longint points_checked[LINKS];
  longint points_stopped[LINKS];
  longint points_passed_over[LINKS];
  longint failures[LINKS];

  assign clk   = fic_top_tb.dut.core_clk;
  assign rst_n = fic_top_tb.dut.core_rst_n;

  function automatic string link_name(int link);
    return link == 0 ? "A" : "B";
  endfunction

  // ---------------------------------------------------------------------
  // Receiver probes named in the specification, section Cell accounting

  function automatic bit slot_open(int link);
    return link == 0 ? `FIC_FABRIC_A.decode.slot_word != '0 && `FIC_FABRIC_A.decode.slot_counted
                     : `FIC_FABRIC_B.decode.slot_word != '0 && `FIC_FABRIC_B.decode.slot_counted;
  endfunction

  function automatic logic [23:0] open_slot_head(int link);
    return link == 0 ? `FIC_FABRIC_A.decode.cell_data[511:488] : `FIC_FABRIC_B.decode.cell_data[511:488];
  endfunction

  function automatic bit open_cells_shown(int link);
    return link == 0 ? `FIC_FABRIC_A.cell_open != '0 : `FIC_FABRIC_B.cell_open != '0;
  endfunction

  // ---------------------------------------------------------------------
  // Tallies

  // A slot cut by a stopped clock keeps its cell_open flag until the clock returns, so no point
  // is taken while it is open, and it counts as finished only when the emulator finishes it.
  function automatic tally_t tally(int link);
    tally_t now;
    if (link == 0) begin
      now.finished  = `FIC_EMULATOR_A.slots_finished;
      now.spurious  = `FIC_EMULATOR_A.spurious_slots;
      now.swallowed = `FIC_EMULATOR_A.swallowed_cells;
    end else begin
      now.finished  = `FIC_EMULATOR_B.slots_finished;
      now.spurious  = `FIC_EMULATOR_B.spurious_slots;
      now.swallowed = `FIC_EMULATOR_B.swallowed_cells;
    end
    now.taken      = beats_taken[link] / CELL_BEATS;
    now.crc_drops  = longint'(fic_top_tb.dut.crc_drops[link]);
    now.lost_cells = longint'(fic_top_tb.dut.lost_cells[link]);
    return now;
  endfunction

  function automatic bit link_quiet(int link);
    bit emulator_idle;
    if (link == 0)
      emulator_idle = `FIC_EMULATOR_A.clock_stopped
                      || (!`FIC_EMULATOR_A.slot_on_wire && `FIC_EMULATOR_A.spurious_words == 0);
    else
      emulator_idle = `FIC_EMULATOR_B.clock_stopped
                      || (!`FIC_EMULATOR_B.slot_on_wire && `FIC_EMULATOR_B.spurious_words == 0);
    // A held intake freezes the FIFO's write count, so the core sees it empty with cells inside
    if (link == 0 && fic_top_tb.link_a_intake_held) return 1'b0;
    return emulator_idle && fic_top_tb.dut.link_fifo_empty[link] && !open_cells_shown(link);
  endfunction

  // A slot can start and the clock stop between two samples, so a change in the emulator's slot
  // starts or in its clock ends the stretch as well, and the stop then begins a new one.
  function automatic bit emulator_moved(int link);
    longint starts;
    bit     stopped;
    if (link == 0) begin
      starts  = `FIC_EMULATOR_A.cells_sent + `FIC_EMULATOR_A.spurious_slots;
      stopped = `FIC_EMULATOR_A.clock_stopped;
    end else begin
      starts  = `FIC_EMULATOR_B.cells_sent + `FIC_EMULATOR_B.spurious_slots;
      stopped = `FIC_EMULATOR_B.clock_stopped;
    end
    emulator_moved     = starts != starts_seen[link] || stopped != stopped_seen[link];
    starts_seen[link]  = starts;
    stopped_seen[link] = stopped;
  endfunction

  function automatic longint excuses(int link);
    return link == 0 ? `FIC_EMULATOR_A.accounting_excuses : `FIC_EMULATOR_B.accounting_excuses;
  endfunction

  function automatic bit clock_stopped(int link);
    return link == 0 ? `FIC_EMULATOR_A.clock_stopped : `FIC_EMULATOR_B.clock_stopped;
  endfunction

  // what the stopped clock left, for the report of a failed point
  function automatic string stopped_text(int link);
    bit          on_wire;
    logic [23:0] head;
    if (!clock_stopped(link)) return "";
    on_wire = link == 0 ? `FIC_EMULATOR_A.slot_on_wire : `FIC_EMULATOR_B.slot_on_wire;
    head    = link == 0 ? `FIC_EMULATOR_A.slot_head : `FIC_EMULATOR_B.slot_head;
    return $sformatf(", clock stopped with %s, decoder slot %s with head %06h", on_wire ? $sformatf("slot %06h on the wire", head)
                     : "no slot on the wire", slot_open(link) ? "open" : "closed", open_slot_head(link));
  endfunction

  // report through the scoreboard, so the running test fails
  function automatic void violation(string text);
    string message;
    message = $sformatf("cell accounting: %s", text);
    if (fic_ref_pkg::model != null) fic_ref_pkg::model.error(message);
    else $display("[%0t] ERROR %s", $time, message);
  endfunction

  // compare the terms since the last point, then start the next stretch from here
  function automatic void check_point(int link);
    tally_t now;
    longint sent;
    longint ended;
    now = tally(link);
    if (have_baseline[link] && excuses(link) != excuses_before[link]) begin
      points_passed_over[link]++;
    end else if (have_baseline[link]) begin
      tally_t previous;
      previous = baseline[link];
      sent  = (now.finished - previous.finished) + (now.spurious - previous.spurious)
            - (now.swallowed - previous.swallowed);
      ended = (now.taken - previous.taken) + ((now.crc_drops - previous.crc_drops) & 64'hFFFF_FFFF)
            + ((now.lost_cells - previous.lost_cells) & 64'hFFFF_FFFF);
      if (sent != 0 || ended != 0) touched[link] = 1'b1;
      points_checked[link]++;
      if (clock_stopped(link)) points_stopped[link]++;
      if (sent != ended) begin
        failures[link]++;
        violation($sformatf("link %s: %0d finished + %0d spurious - %0d swallowed = %0d, but %0d taken + %0d CRC drops + %0d lost = %0d%s",
                            link_name(link), now.finished - previous.finished, now.spurious - previous.spurious,
                            now.swallowed - previous.swallowed, sent, now.taken - previous.taken,
                            (now.crc_drops - previous.crc_drops) & 64'hFFFF_FFFF,
                            (now.lost_cells - previous.lost_cells) & 64'hFFFF_FFFF, ended,
                            stopped_text(link)));
      end
    end
    baseline[link]       = now;
    have_baseline[link]  = 1'b1;
    excuses_before[link] = excuses(link);
  endfunction

  // ---------------------------------------------------------------------
  // Monitor

  initial foreach (quiet_since[link]) quiet_since[link] = 0.0;

  // Sample at the falling core edge, as the invariants do. A core reset clears the counters
  // and the link FIFO, so the stretch after it starts afresh, and a cell that the core had
  // taken only part of is gone.
  always @(negedge clk or negedge rst_n) begin
    for (int link = 0; link < LINKS; link++) begin
      if (!rst_n) begin
        have_baseline[link] = 1'b0;
        beats_taken[link]   = beats_taken[link] / CELL_BEATS * CELL_BEATS;
        quiet_since[link]   = $realtime;
        point_taken[link]   = 1'b0;
        continue;
      end
      if (fic_top_tb.dut.link_beat_valid[link] && fic_top_tb.dut.link_beat_ready[link]) beats_taken[link]++;
      if (emulator_moved(link) || !link_quiet(link)) begin
        quiet_since[link] = $realtime;
        point_taken[link] = 1'b0;
      end else if (!point_taken[link] && $realtime - quiet_since[link] >= SETTLE_NS) begin
        point_taken[link] = 1'b1;
        if (beats_taken[link] % CELL_BEATS != 0)
          violation($sformatf("link %s: FIFO empty with %0d beats of a cell taken", link_name(link),
                              beats_taken[link] % CELL_BEATS));
        check_point(link);
      end
    end
  end

  // closing line, and a failure when a link carried cells but no point was checked
  final begin
    for (int link = 0; link < LINKS; link++) begin
      if (`FIC_EMULATOR_A.slots_finished > 0 && link == 0) touched[link] = 1'b1;
      if (`FIC_EMULATOR_B.slots_finished > 0 && link == 1) touched[link] = 1'b1;
      $display("cell accounting: link %s, %0d quiet points checked (%0d with the clock stopped), %0d passed over after a slip or a cell past credit, %0d failed",
               link_name(link), points_checked[link], points_stopped[link], points_passed_over[link], failures[link]);
      if (touched[link] && points_checked[link] == 0)
        $display("FAIL cell_accounting: link %s carried cells but no quiet point was checked", link_name(link));
    end
  end

endmodule

`undef FIC_EMULATOR_A
`undef FIC_EMULATOR_B
`undef FIC_FABRIC_A
`undef FIC_FABRIC_B
