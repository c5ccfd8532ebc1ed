// Lane and word alignment

module fic_link_align
  import fic_link_pkg::*;
#(
  parameter int LOCK_CLOCKS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [4*LANES-1:0]   lane_nibbles,
  input  logic                 freeze,
  output logic [WORD_BITS-1:0] word,
  output logic                 aligned
);

  // Each lane sees 11110001 during training, newest bit in history[0]
  localparam logic [7:0] TRAINING_PATTERN = 8'b1111_0001;

  logic [LANES-1:0][15:0] history;
  logic                   phase;
  logic [LANES-1:0]       lane_found;
  logic [LANES-1:0][2:0]  lane_offset;
  logic [LANES-1:0][2:0]  previous_offset;
  logic [LANES-1:0][2:0]  delay;
  logic [$clog2(LOCK_CLOCKS+1)-1:0] stable_clocks;
  logic [7:0]             offset_mask;
  logic                   steady;
  logic                   wraps;
  logic [2:0]             word_offset;

  // Shift in the newest nibble of every lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      phase   <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        history[lane] <= {history[lane][11:0], lane_nibbles[4*lane +: 4]};
      phase <= ~phase;
    end
  end

  // Find the bit slip that puts training 1 on an odd phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_found      <= '0;
      lane_offset     <= '0;
      previous_offset <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_found[lane]  <= 1'b0;
        lane_offset[lane] <= '0;
        for (int slip = 0; slip < 8; slip++) begin
          if (history[lane][slip +: 8] == TRAINING_PATTERN) begin
            lane_found[lane]  <= 1'b1;
            lane_offset[lane] <= 3'(slip) ^ {~phase, 2'b00};
          end
        end
      end
      previous_offset <= lane_offset;
    end
  end

  // Count clocks with every lane on the pattern at a steady offset. The
  // steady flag is registered, so it and the mask both describe previous_offset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steady        <= 1'b0;
      stable_clocks <= '0;
      offset_mask   <= '0;
    end else begin
      steady <= &lane_found && lane_offset == previous_offset;
      if (steady) begin
        if (stable_clocks != LOCK_CLOCKS[$bits(stable_clocks)-1:0]) stable_clocks <= stable_clocks + 1'b1;
      end else begin
        stable_clocks <= '0;
      end
      offset_mask <= '0;
      for (int lane = 0; lane < LANES; lane++) offset_mask[lane_offset[lane]] <= 1'b1;
    end
  end

  // Offsets of lanes within 3 UI of each other fit in four neighbouring
  // values of eight. When that group wraps past 7, all slips move by four
  // bits, which moves the word boundary to the other phase.
  always_comb begin
    wraps = 1'b1;
    for (int low = 0; low <= 4; low++)
      if ((offset_mask & ~(8'hF << low)) == 8'h00) wraps = 1'b0;
    word_offset = wraps ? 3'd4 : 3'd0;
  end

  // Load the slips while training stays steady
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay   <= '0;
      aligned <= 1'b0;
    end else if (!freeze && steady && stable_clocks == LOCK_CLOCKS[$bits(stable_clocks)-1:0]) begin
      for (int lane = 0; lane < LANES; lane++) delay[lane] <= previous_offset[lane] - word_offset;
      aligned <= 1'b1;
    end
  end

  // Select each lane's word bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        word[4*lane +: 4] <= history[lane][{1'b0, delay[lane]} +: 4];
    end
  end

endmodule
