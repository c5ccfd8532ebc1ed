// USB FIFO host bridge

module fic_host_bridge (
  // USB FIFO bridge, synchronous FIFO mode
  input  logic        host_clk,
  input  logic        host_rst_n,
  inout  wire  [7:0]  host_data,
  input  logic        host_rxf_n,
  input  logic        host_txe_n,
  output logic        host_rd_n,
  output logic        host_wr_n,
  output logic        host_oe_n,
  output logic        host_siwu_n,

  // core clock side
  input  logic        core_clk,
  input  logic        handshake_rst_n,
  input  logic        core_rst_n,

  // core register port
  output logic        reg_request_valid,
  output logic        reg_request_write,
  output logic [11:0] reg_request_address,
  output logic [31:0] reg_request_data,
  input  logic        reg_response_valid,
  input  logic [31:0] reg_response_data,

  // shell register port, reply on the next clock
  output logic        shell_request_valid,
  output logic        shell_request_write,
  output logic [11:0] shell_request_address,
  output logic [31:0] shell_request_data,
  input  logic [31:0] shell_response_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h57;
  localparam logic [7:0] COMMAND_READ  = 8'h52;
  localparam logic [7:0] REPLY_WRITTEN = 8'h4B;
  localparam logic [7:0] REPLY_ERROR   = 8'h45;
  localparam int         ZERO_HOLD_TAPS = 59;

  // Resets

  logic [1:0] host_reset_sync;
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) host_reset_sync <= '0;
    else             host_reset_sync <= {host_reset_sync[0], 1'b1};
  end
  wire host_side_rst_n = host_reset_sync[1];

  // Reset the core side of the handshake from the core clock. The reset control asserts
  // handshake_rst_n in the core clock that starts a host reset, so no stale toggle is seen.
  wire core_side_rst_n = handshake_rst_n;

  logic [1:0] core_reset_sync;
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_reset_sync <= '0;
    else             core_reset_sync <= {core_reset_sync[0], 1'b1};
  end
  wire core_active = core_reset_sync[1];

  // Host side, byte commands

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_ENABLE,
    HOST_READ,
    HOST_REQUEST,
    HOST_TURN,
    HOST_REPLY
  } host_state_t;

  host_state_t  host_state;
  host_state_t  host_state_next;
  logic         inputs_valid;
  logic [2:0]   byte_count;
  logic [2:0]   byte_count_next;
  logic [2:0]   command_bytes;
  logic         request_write;
  logic         request_write_next;
  logic [11:0]  request_address;
  logic [11:0]  request_address_next;
  logic [31:0]  request_data;
  logic [31:0]  request_data_next;
  logic         request_toggle;
  logic         request_toggle_next;
  logic [7:0]   reply_head;
  logic [7:0]   reply_head_next;
  logic [23:0]  reply_tail;
  logic [23:0]  reply_tail_next;
  logic [2:0]   reply_count;
  logic [2:0]   reply_count_next;
  logic         read_strobe;
  logic         read_strobe_next;
  logic         read_strobe_last;
  logic         write_strobe;
  logic         write_strobe_next;
  logic         write_strobe_last;
  logic         bus_to_fpga;
  logic         bus_to_fpga_next;
  logic         drive_enable;
  logic         drive_enable_next;
  logic [1:0]   reply_toggle_sync;
  logic         reply_seen;
  logic         reply_seen_next;
  logic         reply_toggle;
  logic [31:0]  reply_data;

  // Pin registers
  logic         io_reset;
  logic         rxf_sampled_n;
  logic         txe_sampled_n;
  logic [7:0]   data_sampled;
  logic         read_strobe_n;
  logic         write_strobe_n;
  logic         bus_to_fpga_n;
  logic [7:0]   data_out;
  logic [7:0]   data_release;
  logic [7:0]   data_in;
  logic [7:0]   data_delayed;
  logic         rxf_delayed_n;
  logic         txe_delayed_n;

  // Testbench monitors read the pad drive here
  // verilator lint_off UNUSEDSIGNAL
  logic         data_drive;
  // verilator lint_on UNUSEDSIGNAL

  // Every host pin has its register in its I/O cell, so the pin timing does not depend on
  // placement. Inputs are therefore seen a clock after the edge that sampled them, and the state
  // machine computes each output a clock ahead. The fabric keeps active-high copies of the
  // output registers, loaded with the same next values.
  assign io_reset = !host_side_rst_n;

  // Delay every input in its I/O cell in the zero-hold mode, because the bridge holds its
  // outputs for only 1 ns after the clock. nextpnr takes DEL_VALUE over DEL_MODE whenever
  // synthesis passes it, so the tap count of that mode is given as well.
  DELAYG #(
    .DEL_MODE  ("SCLK_ZEROHOLD"),
    .DEL_VALUE (ZERO_HOLD_TAPS)
  ) rxf_delay (
    .A (host_rxf_n),
    .Z (rxf_delayed_n)
  );

  IFS1P3DX rxf_register (
    .SCLK (host_clk),
    .CD   (io_reset),
    .SP   (1'b1),
    .D    (rxf_delayed_n),
    .Q    (rxf_sampled_n)
  );

  DELAYG #(
    .DEL_MODE  ("SCLK_ZEROHOLD"),
    .DEL_VALUE (ZERO_HOLD_TAPS)
  ) txe_delay (
    .A (host_txe_n),
    .Z (txe_delayed_n)
  );

  IFS1P3DX txe_register (
    .SCLK (host_clk),
    .CD   (io_reset),
    .SP   (1'b1),
    .D    (txe_delayed_n),
    .Q    (txe_sampled_n)
  );

  // The strobes and OE# are preset, so the pins stay idle in reset, as after configuration
  OFS1P3BX read_register (
    .SCLK (host_clk),
    .PD   (io_reset),
    .SP   (1'b1),
    .D    (!read_strobe_next),
    .Q    (read_strobe_n)
  );

  OFS1P3BX write_register (
    .SCLK (host_clk),
    .PD   (io_reset),
    .SP   (1'b1),
    .D    (!write_strobe_next),
    .Q    (write_strobe_n)
  );

  OFS1P3BX output_enable_register (
    .SCLK (host_clk),
    .PD   (io_reset),
    .SP   (1'b1),
    .D    (!bus_to_fpga_next),
    .Q    (bus_to_fpga_n)
  );

  // Data, release and capture registers of one pin share its I/O cell, and so its clock,
  // clock enable and reset. Each pin has its own release register, because one register
  // cannot be packed into eight cells.
  for (genvar i = 0; i < 8; i++) begin : data_bit
    OFS1P3DX data_register (
      .SCLK (host_clk),
      .CD   (io_reset),
      .SP   (1'b1),
      .D    (reply_head_next[i]),
      .Q    (data_out[i])
    );

    OFS1P3BX release_register (
      .SCLK (host_clk),
      .PD   (io_reset),
      .SP   (1'b1),
      .D    (!drive_enable_next),
      .Q    (data_release[i])
    );

    BB data_pad (
      .I (data_out[i]),
      .T (data_release[i]),
      .O (data_in[i]),
      .B (host_data[i])
    );

    DELAYG #(
      .DEL_MODE  ("SCLK_ZEROHOLD"),
      .DEL_VALUE (ZERO_HOLD_TAPS)
    ) capture_delay (
      .A (data_in[i]),
      .Z (data_delayed[i])
    );

    IFS1P3DX capture_register (
      .SCLK (host_clk),
      .CD   (io_reset),
      .SP   (1'b1),
      .D    (data_delayed[i]),
      .Q    (data_sampled[i])
    );
  end

  assign host_rd_n   = read_strobe_n;
  assign host_wr_n   = write_strobe_n;
  assign host_oe_n   = bus_to_fpga_n;
  assign host_siwu_n = 1'b1;
  assign data_drive  = !data_release[0];

  // Take the byte of the last edge if RD# and RXF# were both low at it, and take the reply byte
  // as sent if WR# and TXE# were
  wire       byte_arrived = host_state == HOST_READ && read_strobe_last && !rxf_sampled_n;
  wire       byte_sent    = host_state == HOST_REPLY && write_strobe_last && !txe_sampled_n;
  wire [7:0] byte_in      = data_sampled;

  // Count the bytes of the command, known from its first byte. Until that byte is in, the
  // command may be one byte long.
  always_comb begin
    logic [7:0] command;
    logic       command_known;
    command       = byte_count == 3'd0 ? byte_in : 8'(request_write ? COMMAND_WRITE : COMMAND_READ);
    command_known = byte_count != 3'd0 || byte_arrived;
    if (!command_known)                  command_bytes = 3'd1;
    else if (command == COMMAND_WRITE)   command_bytes = 3'd7;
    else if (command == COMMAND_READ)    command_bytes = 3'd3;
    else                                 command_bytes = 3'd1;
  end

  always_comb begin
    logic [2:0] bytes_in;

    host_state_next      = host_state;
    byte_count_next      = byte_count;
    request_write_next   = request_write;
    request_address_next = request_address;
    request_data_next    = request_data;
    request_toggle_next  = request_toggle;
    reply_head_next      = reply_head;
    reply_tail_next      = reply_tail;
    reply_count_next     = reply_count;
    read_strobe_next     = 1'b0;
    write_strobe_next    = 1'b0;
    bus_to_fpga_next     = bus_to_fpga;
    drive_enable_next    = drive_enable;
    reply_seen_next      = reply_seen;
    bytes_in             = byte_count + 3'(byte_arrived);

    case (host_state)
      // Wait for a byte. The first clock after reset shows the capture register's reset value.
      HOST_IDLE: begin
        byte_count_next = '0;
        if (inputs_valid && !rxf_sampled_n) begin
          bus_to_fpga_next = 1'b1;
          host_state_next  = HOST_ENABLE;
        end
      end

      // Turn the bus towards the FPGA one clock before the first read
      HOST_ENABLE: begin
        read_strobe_next = 1'b1;
        host_state_next  = HOST_READ;
      end

      // Take command, address and data bytes
      HOST_READ: begin
        if (byte_arrived) begin
          byte_count_next = bytes_in;
          case (byte_count)
            3'd0:    request_write_next = byte_in == COMMAND_WRITE;
            3'd1:    request_address_next[11:8] = byte_in[3:0];
            3'd2:    request_address_next[7:0]  = byte_in;
            default: request_data_next = {request_data[23:0], byte_in};
          endcase
        end

        // Keep RD# low while more bytes are wanted than the one still in flight, which is
        // taken at the edge the next clock reports. No byte of the next command is ever read.
        read_strobe_next = command_bytes - bytes_in > 3'(read_strobe);

        // Refuse an unknown command, or hand the request over after its last byte
        if (bytes_in == command_bytes) begin
          bus_to_fpga_next = 1'b0;
          if (command_bytes == 3'd1) begin
            reply_head_next  = REPLY_ERROR;
            reply_tail_next  = '0;
            reply_count_next = 3'd1;
            host_state_next  = HOST_TURN;
          end else begin
            request_toggle_next = !request_toggle;
            host_state_next     = HOST_REQUEST;
          end
        end
      end

      // Wait for the core side to flip the reply toggle
      HOST_REQUEST: begin
        if (reply_toggle_sync[1] != reply_seen) begin
          reply_seen_next = reply_toggle_sync[1];
          {reply_head_next, reply_tail_next} = request_write ? {REPLY_WRITTEN, 24'h0} : reply_data;
          reply_count_next = request_write ? 3'd1 : 3'd4;
          host_state_next  = HOST_TURN;
        end
      end

      // Drive the bus one clock after OE# is released
      HOST_TURN: begin
        drive_enable_next = 1'b1;
        host_state_next   = HOST_REPLY;
      end

      // Send the reply, most significant byte first. A byte stays on the bus until TXE# shows
      // that it was taken, so WR# is low at most every other clock.
      HOST_REPLY: begin
        if (byte_sent) begin
          {reply_head_next, reply_tail_next} = {reply_tail, 8'h00};
          reply_count_next = reply_count - 1'b1;
        end
        if (byte_sent && reply_count == 3'd1) begin
          drive_enable_next = 1'b0;
          host_state_next   = HOST_IDLE;
        end else begin
          write_strobe_next = !write_strobe;
        end
      end

      default: host_state_next = HOST_IDLE;
    endcase
  end

  always_ff @(posedge host_clk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      host_state        <= HOST_IDLE;
      inputs_valid      <= 1'b0;
      read_strobe       <= 1'b0;
      read_strobe_last  <= 1'b0;
      write_strobe      <= 1'b0;
      write_strobe_last <= 1'b0;
      bus_to_fpga       <= 1'b0;
      drive_enable      <= 1'b0;
      byte_count        <= '0;
      request_write     <= 1'b0;
      request_address   <= '0;
      request_data      <= '0;
      request_toggle    <= 1'b0;
      reply_head        <= '0;
      reply_tail        <= '0;
      reply_count       <= '0;
      reply_toggle_sync <= '0;
      reply_seen        <= 1'b0;
    end else begin
      host_state        <= host_state_next;
      inputs_valid      <= 1'b1;
      read_strobe       <= read_strobe_next;
      read_strobe_last  <= read_strobe;
      write_strobe      <= write_strobe_next;
      write_strobe_last <= write_strobe;
      bus_to_fpga       <= bus_to_fpga_next;
      drive_enable      <= drive_enable_next;
      byte_count        <= byte_count_next;
      request_write     <= request_write_next;
      request_address   <= request_address_next;
      request_data      <= request_data_next;
      request_toggle    <= request_toggle_next;
      reply_head        <= reply_head_next;
      reply_tail        <= reply_tail_next;
      reply_count       <= reply_count_next;
      reply_toggle_sync <= {reply_toggle_sync[0], reply_toggle};
      reply_seen        <= reply_seen_next;
    end
  end

  // Core side, one request at a time

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_SHELL,
    CORE_SHELL_REPLY,
    CORE_START,
    CORE_WAIT
  } core_state_t;

  core_state_t core_state;
  logic [1:0]  request_toggle_sync;
  logic        request_seen;

  // Clear the core request with the core reset too. A lock loss stops core_clk, and a request
  // raised in its last clock would otherwise still stand at the first edge in reset.
  wire core_request_rst_n = core_side_rst_n && core_rst_n;

  always_ff @(posedge core_clk or negedge core_request_rst_n) begin
    if (!core_request_rst_n) reg_request_valid <= 1'b0;
    else                     reg_request_valid <= core_state == CORE_START && core_active;
  end

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_state            <= CORE_IDLE;
      request_toggle_sync   <= '0;
      request_seen          <= 1'b0;
      reply_toggle          <= 1'b0;
      reply_data            <= '0;
      reg_request_write     <= 1'b0;
      reg_request_address   <= '0;
      reg_request_data      <= '0;
      shell_request_valid   <= 1'b0;
      shell_request_write   <= 1'b0;
      shell_request_address <= '0;
      shell_request_data    <= '0;
    end else begin
      request_toggle_sync <= {request_toggle_sync[0], request_toggle};
      shell_request_valid <= 1'b0;

      case (core_state)
        // Take the request fields once the toggle is seen; they have been stable since it flipped
        CORE_IDLE: begin
          if (request_toggle_sync[1] != request_seen) begin
            request_seen          <= request_toggle_sync[1];
            reg_request_write     <= request_write;
            reg_request_address   <= request_address;
            reg_request_data      <= request_data;
            shell_request_write   <= request_write;
            shell_request_address <= request_address;
            shell_request_data    <= request_data;
            if (request_address[11]) begin
              shell_request_valid <= 1'b1;
              core_state          <= CORE_SHELL;
            end else begin
              core_state <= CORE_START;
            end
          end
        end

        CORE_SHELL: core_state <= CORE_SHELL_REPLY;

        CORE_SHELL_REPLY: begin
          reply_data   <= shell_response_data;
          reply_toggle <= !reply_toggle;
          core_state   <= CORE_IDLE;
        end

        // Hold a core request until the core is out of reset
        CORE_START: begin
          if (core_active) core_state <= CORE_WAIT;
        end

        // Reply zero if the core is reset before it answers
        CORE_WAIT: begin
          if (reg_response_valid || !core_active) begin
            reply_data   <= reg_response_valid && !reg_request_write ? reg_response_data : '0;
            reply_toggle <= !reply_toggle;
            core_state   <= CORE_IDLE;
          end
        end

        default: core_state <= CORE_IDLE;
      endcase
    end
  end

endmodule
