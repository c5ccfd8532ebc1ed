// Memory macro port tracer

module macro_port_tracer #(
  parameter int ADDRESS_BITS = 9,
  parameter int WIDTH        = 36,
  parameter int MASK_WIDTH   = 1
) (
  input logic                    clk,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic [MASK_WIDTH-1:0]   write_mask,
  input logic [WIDTH-1:0]        write_data,
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] read_address,
  input logic [WIDTH-1:0]        read_data
);

  logic read_pending;

  initial read_pending = 1'b0;

  // Trace each access, and the read data one clock after each read. The name is taken at each
  // line, because the core is named only once the recorder has started, and %m is read here
  // because inside a function it would name the function.
  // Skip the formatting when no trace is open, because every top-level run carries the tracers.
  always @(negedge clk) begin
    if (cyclematch_pkg::trace_handle() != 0) begin
      if (read_pending) trace($sformatf("%m"), $sformatf("read_data %h", read_data));
      if (write_enable) trace($sformatf("%m"), $sformatf("write %h %h %h", write_address, write_mask, write_data));
      if (read_enable) trace($sformatf("%m"), $sformatf("read %h", read_address));
    end
    read_pending <= read_enable;
  end

  function automatic void trace(string path, string text);
    cyclematch_pkg::trace_line({cyclematch_pkg::relative_name(path), " ", text});
  endfunction

endmodule
