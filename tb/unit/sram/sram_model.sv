// Pipelined no-turnaround SRAM model

// An access is sampled at edge k. A read loads the output register at edge
// k+1, and a write takes its data at edge k+2. Read data is seen at the FPGA
// pins from read_valid after edge k+1 (the longest return path: SRAM clock
// out, flight, clock-to-data, flight back) until read_hold after edge k+2
// (the shortest). Both are set by plusargs in ps.
module sram_model #(
  parameter int ADDRESS_BITS = 18
) (
  input  logic                    clk,
  input  logic [ADDRESS_BITS-1:0] address,
  inout  wire  [35:0]             dq,
  input  logic [3:0]              byte_write_n,
  input  logic                    write_n,
  input  logic                    chip_enable_n,
  input  logic                    advance_load,
  input  logic                    output_enable_n,
  input  logic                    clock_enable_n
);

  logic [35:0] memory [1 << ADDRESS_BITS];

  typedef struct packed {
    logic                    valid;
    logic                    write;
    logic [3:0]              byte_enable;
    logic [ADDRESS_BITS-1:0] address;
  } access_t;

  access_t     stage_1;
  access_t     stage_2;
  logic [35:0] output_data;
  logic        output_drive;
  logic [35:0] pin_data;
  logic        pin_drive;
  realtime     read_valid;
  realtime     read_hold;
  int          read_valid_ps;
  int          read_hold_ps;
  int          protocol_errors;
  int          overlaps;
  bit          trace;
  logic [35:0] history_data  [3];
  logic        history_drive [3];
  realtime     last_edge;
  realtime     period;

  initial begin
    for (int i = 0; i < (1 << ADDRESS_BITS); i++) memory[i] = '0;
    stage_1         = '0;
    stage_2         = '0;
    output_data     = '0;
    output_drive    = 1'b0;
    pin_data        = '0;
    pin_drive       = 1'b0;
    last_edge       = 0.0;
    period          = 0.0;
    for (int i = 0; i < 3; i++) begin
      history_data[i]  = '0;
      history_drive[i] = 1'b0;
    end
    protocol_errors = 0;
    overlaps        = 0;
    if (!$value$plusargs("read_valid_ps=%d", read_valid_ps)) read_valid_ps = 8900;
    if (!$value$plusargs("read_hold_ps=%d", read_hold_ps))   read_hold_ps  = 4500;
    read_valid = real'(read_valid_ps) / 1000.0;
    read_hold  = real'(read_hold_ps) / 1000.0;
    trace      = $test$plusargs("sram_trace");
  end

  always @(posedge clk) begin
    if (!clock_enable_n) begin
      // An edge that takes write data and loads read data leaves no turnaround. The SRAM
      // drives from its clock to low-Z time while the FPGA still holds the write word.
      if (stage_2.valid && stage_2.write && stage_1.valid && !stage_1.write && !output_enable_n) begin
        overlaps++;
        if (overlaps <= 5)
          $display("%t sram_model: FPGA and SRAM both drive DQ after this edge, write of %h, read of %h",
                   $realtime, stage_2.address, stage_1.address);
      end

      // take write data two edges after its address
      if (stage_2.valid && stage_2.write) begin
        for (int b = 0; b < 4; b++)
          if (stage_2.byte_enable[b]) memory[stage_2.address][9*b +: 9] = dq[9*b +: 9];
        if (trace) $display("%t sram_model: write %h = %h", $realtime, stage_2.address, dq);
      end

      // load the output register one edge after a read address
      output_drive = stage_1.valid && !stage_1.write;
      if (output_drive) output_data = memory[stage_1.address];
      if (trace && output_drive) $display("%t sram_model: read %h = %h", $realtime, stage_1.address, output_data);

      // keep the output history for the pin delay
      period    = $realtime - last_edge;
      last_edge = $realtime;
      history_data[2]  = history_data[1];
      history_drive[2] = history_drive[1];
      history_data[1]  = history_data[0];
      history_drive[1] = history_drive[0];
      history_data[0]  = output_data;
      history_drive[0] = output_drive;

      // sample the next access
      stage_2 = stage_1;
      stage_1.valid       = !chip_enable_n;
      stage_1.write       = !write_n;
      stage_1.byte_enable = ~byte_write_n;
      stage_1.address     = address;
      if (!chip_enable_n && advance_load) begin
        protocol_errors++;
        $error("sram_model: burst advance is not supported");
      end
    end
  end

  // Drive read data only inside its valid window at the FPGA pins, which
  // opens read_valid after the output register loads and closes read_hold
  // after the next edge. Outside it the pins float.
  initial begin
    forever begin
      int      whole;
      realtime remainder;

      @(posedge clk);
      #0.001;
      whole     = (period > 0.0) ? int'($floor(read_valid / period)) : 0;
      if (whole > 2) whole = 2;
      remainder = read_valid - real'(whole) * period - 0.001;
      if (remainder > 0.0) #(remainder);
      pin_data  = history_data[whole];
      pin_drive = history_drive[whole];
    end
  end

  initial begin
    forever begin
      realtime remainder;

      @(posedge clk);
      #0.001;
      remainder = read_hold - ((period > 0.0) ? real'(int'($floor(read_hold / period))) * period : 0.0) - 0.001;
      if (remainder > 0.0) #(remainder);
      pin_drive = 1'b0;
    end
  end

  assign dq = (pin_drive && !output_enable_n) ? pin_data : 'z;

endmodule
