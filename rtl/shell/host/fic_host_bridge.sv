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
  input  logic        shell_rst_n,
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

  // Resets

  logic [1:0] host_reset_sync;
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) host_reset_sync <= '0;
    else             host_reset_sync <= {host_reset_sync[0], 1'b1};
  end
  wire host_side_rst_n = host_reset_sync[1];

  // Reset the core side of the handshake with the host side, so no stale toggle is seen
  wire        link_reset_n = host_rst_n && shell_rst_n;
  logic [1:0] link_reset_sync;
  always_ff @(posedge core_clk or negedge link_reset_n) begin
    if (!link_reset_n) link_reset_sync <= '0;
    else               link_reset_sync <= {link_reset_sync[0], 1'b1};
  end
  wire core_side_rst_n = link_reset_sync[1];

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
  logic [2:0]   byte_count;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_data;
  logic         request_toggle;
  logic [23:0]  reply_tail;
  logic [2:0]   reply_count;
  logic         data_drive;
  logic         read_strobe;
  logic         write_strobe;
  logic [1:0]   reply_toggle_sync;
  logic         reply_seen;
  logic         reply_toggle;
  logic [31:0]  reply_data;

  // Drive the strobes and the reply byte from flops in their I/O cells, because the output
  // setup margin at the bridge leaves no time for a fabric route. The state machine keeps
  // active-high copies of the strobes. The pin copies are preset and start high, as the flops
  // do after configuration, so the pins stay idle before and during reset.
  // verilator lint_off PROCASSINIT
  (* syn_useioff *) logic       read_strobe_n  = 1'b1;
  (* syn_useioff *) logic       write_strobe_n = 1'b1;
  (* syn_useioff *) logic       bus_to_fpga_n  = 1'b1;
  // verilator lint_on PROCASSINIT
  (* syn_useioff *) logic [7:0] reply_head;

  assign host_rd_n   = read_strobe_n;
  assign host_wr_n   = write_strobe_n;
  assign host_oe_n   = bus_to_fpga_n;
  assign host_data   = data_drive ? reply_head : 'z;
  assign host_siwu_n = 1'b1;

  wire       byte_arrived = host_state == HOST_READ && read_strobe && !host_rxf_n;
  wire [7:0] byte_in      = host_data;

  always_ff @(posedge host_clk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      host_state        <= HOST_IDLE;
      read_strobe       <= 1'b0;
      read_strobe_n     <= 1'b1;
      write_strobe      <= 1'b0;
      write_strobe_n    <= 1'b1;
      bus_to_fpga_n     <= 1'b1;
      data_drive        <= 1'b0;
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
      reply_toggle_sync <= {reply_toggle_sync[0], reply_toggle};

      case (host_state)
        HOST_IDLE: begin
          byte_count <= '0;
          if (!host_rxf_n) begin
            bus_to_fpga_n <= 1'b0;
            host_state    <= HOST_ENABLE;
          end
        end

        // Turn the bus towards the FPGA one clock before the first read
        HOST_ENABLE: begin
          read_strobe   <= 1'b1;
          read_strobe_n <= 1'b0;
          host_state    <= HOST_READ;
        end

        // Take command, address and data bytes
        HOST_READ: begin
          if (byte_arrived) begin
            byte_count <= byte_count + 1'b1;
            case (byte_count)
              3'd0: begin
                request_write <= byte_in == COMMAND_WRITE;
                if (byte_in != COMMAND_WRITE && byte_in != COMMAND_READ) begin
                  read_strobe   <= 1'b0;
                  read_strobe_n <= 1'b1;
                  bus_to_fpga_n <= 1'b1;
                  reply_head    <= REPLY_ERROR;
                  reply_tail    <= '0;
                  reply_count   <= 3'd1;
                  host_state    <= HOST_TURN;
                end
              end
              3'd1: request_address[11:8] <= byte_in[3:0];
              3'd2: request_address[7:0]  <= byte_in;
              default: request_data <= {request_data[23:0], byte_in};
            endcase

            // Hand the request over after its last byte
            if ((byte_count == 3'd2 && !request_write) || byte_count == 3'd6) begin
              read_strobe    <= 1'b0;
              read_strobe_n  <= 1'b1;
              bus_to_fpga_n  <= 1'b1;
              request_toggle <= !request_toggle;
              host_state     <= HOST_REQUEST;
            end
          end
        end

        // Wait for the core side to flip the reply toggle
        HOST_REQUEST: begin
          if (reply_toggle_sync[1] != reply_seen) begin
            reply_seen  <= reply_toggle_sync[1];
            {reply_head, reply_tail} <= request_write ? {REPLY_WRITTEN, 24'h0} : reply_data;
            reply_count <= request_write ? 3'd1 : 3'd4;
            host_state  <= HOST_TURN;
          end
        end

        // Drive the bus one clock after OE# is released
        HOST_TURN: begin
          data_drive <= 1'b1;
          host_state <= HOST_REPLY;
        end

        // Send the reply, most significant byte first
        HOST_REPLY: begin
          write_strobe   <= 1'b1;
          write_strobe_n <= 1'b0;
          if (write_strobe && !host_txe_n) begin
            {reply_head, reply_tail} <= {reply_tail, 8'h00};
            reply_count <= reply_count - 1'b1;
            if (reply_count == 3'd1) begin
              write_strobe   <= 1'b0;
              write_strobe_n <= 1'b1;
              data_drive     <= 1'b0;
              host_state     <= HOST_IDLE;
            end
          end
        end

        default: host_state <= HOST_IDLE;
      endcase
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

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_state            <= CORE_IDLE;
      request_toggle_sync   <= '0;
      request_seen          <= 1'b0;
      reply_toggle          <= 1'b0;
      reply_data            <= '0;
      reg_request_valid     <= 1'b0;
      reg_request_write     <= 1'b0;
      reg_request_address   <= '0;
      reg_request_data      <= '0;
      shell_request_valid   <= 1'b0;
      shell_request_write   <= 1'b0;
      shell_request_address <= '0;
      shell_request_data    <= '0;
    end else begin
      request_toggle_sync <= {request_toggle_sync[0], request_toggle};
      reg_request_valid   <= 1'b0;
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
          if (core_active) begin
            reg_request_valid <= 1'b1;
            core_state        <= CORE_WAIT;
          end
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
