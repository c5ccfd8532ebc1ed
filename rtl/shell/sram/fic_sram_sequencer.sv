// Tier-2 SRAM slot sequencer

module fic_sram_sequencer
  import fic_pkg::*;
(
  // core clock domain
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          request_valid,
  input  logic                          request_write,
  input  logic [CONTEXT_BITS-1:0]       request_context,
  input  logic [CONTEXT_STATE_BITS-1:0] request_data,
  output logic                          response_valid,
  output logic [CONTEXT_STATE_BITS-1:0] response_data,
  output logic [31:0]                   phase_errors,

  // SRAM clock domain
  input  logic                          sram_clk,
  output logic                          sram_rst_n,
  output logic [CONTEXT_BITS+1:0]       address_next,
  output logic                          chip_enable_n_next,
  output logic                          write_n_next,
  output logic [3:0]                    byte_write_n_next,
  output logic [35:0]                   write_word,
  output logic                          write_release,
  input  logic [35:0]                   read_word_captured
);

  localparam int WORD_BITS = 36;

  // core phase toggle
  logic core_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_toggle <= 1'b0;
    else        core_toggle <= !core_toggle;
  end

  // Release the SRAM side one SRAM clock after the core reset, so the slot
  // count starts at a known phase, and sample the core toggle. Both paths
  // start on a core edge and have one SRAM clock.
  logic toggle_sampled;

  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_rst_n     <= 1'b0;
      toggle_sampled <= 1'b0;
    end else begin
      sram_rst_n     <= 1'b1;
      toggle_sampled <= core_toggle;
    end
  end

  // slot phase: after SRAM edge n the count holds n mod 3, where core edges are n = 0
  logic [1:0]  phase;
  logic        toggle_previous;
  logic        toggle_seen;
  logic        toggle_changed;
  logic        phase_mismatch;
  logic [31:0] error_count;

  assign toggle_changed = toggle_sampled ^ toggle_previous;

  // A toggle change must be seen exactly when the count is 1. A change at
  // another count reloads the count, and both cases are counted as errors.
  assign phase_mismatch = toggle_changed ? (phase != 2'd1) : (phase == 2'd1 && toggle_seen);

  always_ff @(posedge sram_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      phase           <= 2'd1;
      toggle_previous <= 1'b0;
      toggle_seen     <= 1'b0;
      error_count     <= '0;
    end else begin
      toggle_previous <= toggle_sampled;
      if (toggle_changed) toggle_seen <= 1'b1;

      if (toggle_changed && phase != 2'd1) phase <= 2'd2;
      else if (phase == 2'd2)              phase <= 2'd0;
      else                                 phase <= phase + 2'd1;

      if (phase_mismatch) error_count <= error_count + 32'd1;
    end
  end

  // capture the request two SRAM clocks after the core launched it
  logic                          slot_valid;
  logic                          slot_write;
  logic [CONTEXT_BITS-1:0]       slot_context;
  logic [CONTEXT_STATE_BITS-1:0] slot_data;

  always_ff @(posedge sram_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      slot_valid   <= 1'b0;
      slot_write   <= 1'b0;
      slot_context <= '0;
      slot_data    <= '0;
    end else if (phase == 2'd1) begin
      slot_valid   <= request_valid;
      slot_write   <= request_write;
      slot_context <= request_context;
      slot_data    <= request_data;
    end
  end

  // select the word for the next address edge
  logic [1:0]           launch_word;
  logic [WORD_BITS-1:0] launch_data;

  always_comb begin
    case (phase)
      2'd2:    launch_word = 2'd0;
      2'd0:    launch_word = 2'd1;
      default: launch_word = 2'd2;
    endcase
    launch_data = slot_data[WORD_BITS*launch_word +: WORD_BITS];
  end

  assign address_next       = {slot_context, launch_word};
  assign chip_enable_n_next = !slot_valid;
  assign write_n_next       = !(slot_valid && slot_write);
  assign byte_write_n_next  = {4{!(slot_valid && slot_write)}};

  // stage write data behind its address
  logic                 launched_write;
  logic [WORD_BITS-1:0] launched_data;
  logic                 staged_release;
  logic [WORD_BITS-1:0] staged_word;

  always_ff @(posedge sram_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      launched_write <= 1'b0;
      launched_data  <= '0;
      staged_release <= 1'b1;
      staged_word    <= '0;
    end else begin
      launched_write <= slot_valid && slot_write;
      launched_data  <= launch_data;
      staged_release <= !launched_write;
      staged_word    <= launched_data;
    end
  end

  // Hand write data to the capture clock from the falling edge. The capture
  // clock lags by 0.21 ns, so a rising-edge launch would race its next edge.
  // The I/O register takes this half an SRAM clock later, two clocks after
  // the address left. No reset is needed here, because the I/O registers
  // hold the pins released while the SRAM side is in reset and this stage
  // reloads from reset values on every falling edge.
  always_ff @(negedge sram_clk) begin
    write_release <= staged_release;
    write_word    <= staged_word;
  end

  // move read words into the SRAM clock domain
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] read_word_0;
  logic [WORD_BITS-1:0] read_word_1;

  always_ff @(posedge sram_clk) begin
    read_word <= read_word_captured;
    if (phase == 2'd1) read_word_0 <= read_word;
    if (phase == 2'd2) read_word_1 <= read_word;
  end

  // carry the read flag to the assembly edge
  logic read_pending_1;
  logic read_pending_2;

  always_ff @(posedge sram_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      read_pending_1 <= 1'b0;
      read_pending_2 <= 1'b0;
    end else if (phase == 2'd1) begin
      read_pending_1 <= slot_valid && !slot_write;
      read_pending_2 <= read_pending_1;
    end
  end

  // assemble the context word, two SRAM clocks before the core takes it
  logic                          assembled_valid;
  logic [CONTEXT_STATE_BITS-1:0] assembled_data;
  logic [31:0]                   error_snapshot;

  always_ff @(posedge sram_clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      assembled_valid <= 1'b0;
      assembled_data  <= '0;
      error_snapshot  <= '0;
    end else if (phase == 2'd0) begin
      assembled_valid <= read_pending_2;
      assembled_data  <= {read_word, read_word_1, read_word_0};
      error_snapshot  <= error_count;
    end
  end

  // core side response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data  <= '0;
      phase_errors   <= '0;
    end else begin
      response_valid <= assembled_valid;
      response_data  <= assembled_data;
      phase_errors   <= error_snapshot;
    end
  end

endmodule
