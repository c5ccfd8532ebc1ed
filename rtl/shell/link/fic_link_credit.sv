// Credit word sender

module fic_link_credit
  import fic_pkg::*;
  import fic_link_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_service,
  input  logic [15:0]             taken_count,
  input  logic [POINTER_BITS-1:0] cells_held,
  output logic                    credit_bit
);

  localparam int CREDIT_BITS = 40;

  logic [15:0]             wire_sample;
  logic [POINTER_BITS-1:0] held_sample;
  logic [15:0]             count;
  logic [23:0]             body;
  logic [CREDIT_BITS-1:0]  shifter;
  logic [5:0]              bit_number;

  // Sample both counts in one clock, because they step together on a commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wire_sample <= '0;
      held_sample <= '0;
      count       <= '0;
    end else begin
      wire_sample <= taken_count;
      held_sample <= cells_held;
      count       <= wire_sample - {8'h00, held_sample};
    end
  end

  assign body = in_service ? {CREDIT_TYPE_COUNT, 4'h0, count} : {CREDIT_TYPE_RESTART, 20'h0};

  // Shift out words back to back, most significant bit first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifter    <= '0;
      bit_number <= '0;
    end else if (bit_number == 6'(CREDIT_BITS - 1)) begin
      shifter    <= {CREDIT_SYNC, body, crc8({8'h00, body}, 24)};
      bit_number <= '0;
    end else begin
      shifter    <= shifter << 1;
      bit_number <= bit_number + 6'd1;
    end
  end

  assign credit_bit = shifter[CREDIT_BITS-1];

endmodule
