// Core registers and counters

module fic_regs
  import fic_pkg::*;
#(
  parameter int UNITS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // register port
  input  logic                          reg_request_valid,
  input  logic                          reg_request_write,
  input  logic [11:0]                   reg_request_address,
  input  logic [31:0]                   reg_request_data,
  output logic                          reg_response_valid,
  output logic [31:0]                   reg_response_data,

  // links and core status
  input  logic [LINKS-1:0]              link_in_service,
  input  logic [LINKS-1:0]              link_lost,
  input  logic                          core_ready,
  output logic [LINKS-1:0]              link_reset,
  output logic [7:0]                    timeout_ticks,

  // quotas and port map
  output logic [PORTS-1:0][11:0]        quota,
  input  logic [PORTS-1:0][11:0]        port_used,
  output logic                          map_request_valid,
  output logic                          map_request_write,
  output logic [SOURCE_BITS-1:0]        map_request_source,
  output logic [2:0]                    map_request_entry,
  input  logic                          map_ready,
  input  logic                          map_response_valid,
  input  logic [31:0]                   map_response_data,

  // event counts from every unit
  input  logic [UNITS-1:0][COUNTERS-1:0] count_increment,

  // trace control
  output logic                          trace_capture_enable,
  output logic                          trace_clear,
  output logic [1:0]                    trace_trigger_enable,
  output logic                          trace_sequence_mode,
  output logic [1:0][31:0]              trace_trigger_match,
  output logic [1:0][31:0]              trace_trigger_mask,
  output logic [1:0][10:0]              trace_trigger_post,
  input  logic                          trace_stopped,
  input  logic [10:0]                   trace_write_index,
  input  logic                          trace_wrapped,
  input  logic [1:0]                    trace_trigger_matched,
  input  logic                          trace_firing_lost,
  input  logic [10:0]                   trace_firing_row,
  output logic                          trace_read_request,
  output logic [10:0]                   trace_read_index,
  input  logic                          trace_read_done,
  input  logic [71:0]                   trace_read_data,

  // per-priority drop counters
  output logic                          drop_request_valid,
  output logic                          drop_request_write,
  output logic [6:0]                    drop_request_index,
  output logic [31:0]                   drop_request_data,
  input  logic                          drop_response_valid,
  input  logic [31:0]                   drop_response_data
);

  localparam logic [11:0] QUOTA_DEFAULT = 12'd1024;

  typedef enum logic [1:0] {
    STATE_IDLE    = 2'd0,
    STATE_EXECUTE = 2'd1,
    STATE_WAIT    = 2'd2
  } state_t;

  state_t      state;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;

  // decode the held request
  logic       is_counter;
  logic       is_quota;
  logic       is_port_used;
  logic [4:0] counter_index;
  logic [2:0] port_index;
  logic       execute;
  logic       host_write;
  logic       is_priority_drop;

  assign is_counter    = request_address[11:8] == 4'h1 && 32'(request_address[7:2]) < COUNTERS;
  // only reason codes with a counter reach the drop counter unit
  assign is_priority_drop = request_address[11:9] == REG_PRIORITY_DROPS[11:9]
                            && request_address[8:5] >= 4'(DROP_SEQUENCE)
                            && request_address[8:5] <= 4'(DROP_EGRESS_RESET);
  assign is_quota      = request_address[11:5] == REG_QUOTA_BASE[11:5];
  assign is_port_used  = request_address[11:5] == REG_PORT_USED_BASE[11:5];
  assign counter_index = request_address[6:2];
  assign port_index    = request_address[4:2];
  assign execute       = state == STATE_EXECUTE;
  assign host_write    = execute && request_write;

  // ---------------------------------------------------------------------
  // Request sequence

  logic        needs_wait;
  logic [31:0] read_value;

  // The source table is cleared after reset, so map accesses before then are ignored and read zero.
  assign needs_wait = (request_address == REG_MAP_DATA && map_ready)
                      || (request_write && request_address == REG_TRACE_INDEX)
                      || is_priority_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= STATE_IDLE;
      request_write      <= 1'b0;
      request_address    <= '0;
      request_data       <= '0;
      reg_response_valid <= 1'b0;
      reg_response_data  <= '0;
      map_request_valid  <= 1'b0;
    end else begin
      reg_response_valid <= 1'b0;
      case (state)
        STATE_IDLE:
          if (reg_request_valid) begin
            state           <= STATE_EXECUTE;
            request_write   <= reg_request_write;
            request_address <= reg_request_address;
            request_data    <= reg_request_data;
          end
        STATE_EXECUTE:
          if (needs_wait) begin
            state             <= STATE_WAIT;
            map_request_valid <= request_address == REG_MAP_DATA;
          end else begin
            state              <= STATE_IDLE;
            reg_response_valid <= 1'b1;
            reg_response_data  <= request_write ? 32'b0 : read_value;
          end
        STATE_WAIT:
          if (map_response_valid || trace_read_done || drop_response_valid) begin
            state              <= STATE_IDLE;
            map_request_valid  <= 1'b0;
            reg_response_valid <= 1'b1;
            reg_response_data  <= (request_write || trace_read_done) ? 32'b0
                                  : drop_response_valid ? drop_response_data : map_response_data;
          end
        default:
          state <= STATE_IDLE;
      endcase
    end
  end

  assign map_request_write  = request_write;
  assign map_request_entry  = request_data[2:0];

  // one request pulse per access to a per-priority counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) drop_request_valid <= 1'b0;
    else        drop_request_valid <= execute && is_priority_drop;
  end

  assign drop_request_write = request_write;
  assign drop_request_index = request_address[8:2];
  assign drop_request_data  = request_data;

  // ---------------------------------------------------------------------
  // Control registers

  logic [LINKS-1:0] lost_sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset           <= '0;
      lost_sticky          <= '0;
      timeout_ticks        <= 8'(TIMEOUT_DEFAULT_TICKS);
      map_request_source   <= '0;
      quota                <= {PORTS{QUOTA_DEFAULT}};
      trace_capture_enable <= 1'b0;
      trace_trigger_enable <= '0;
      trace_sequence_mode  <= 1'b0;
      trace_clear          <= 1'b0;
      trace_trigger_match  <= '0;
      trace_trigger_mask   <= '0;
      trace_trigger_post   <= '0;
      trace_read_request   <= 1'b0;
      trace_read_index     <= '0;
    end else begin
      link_reset         <= '0;
      trace_clear        <= 1'b0;
      trace_read_request <= 1'b0;

      // a new loss wins over a clear in the same clock
      if (host_write && request_address == REG_STATUS)
        lost_sticky <= (lost_sticky & ~request_data[3:2]) | link_lost;
      else
        lost_sticky <= lost_sticky | link_lost;

      if (host_write) begin
        case (request_address)
          REG_CONTROL:        link_reset <= request_data[LINKS-1:0];
          // A timeout of 0 could retire a frame in the tick of its own stamp, so 0 becomes 1.
          REG_TIMEOUT:        timeout_ticks <= (request_data > 32'(TIMEOUT_MAX_TICKS)) ? 8'(TIMEOUT_MAX_TICKS)
                                               : (request_data == '0) ? 8'd1 : request_data[7:0];
          REG_MAP_INDEX:      map_request_source <= request_data[SOURCE_BITS-1:0];
          REG_TRACE_CONTROL: begin
            trace_capture_enable <= request_data[0];
            trace_clear          <= request_data[1];
            trace_trigger_enable <= request_data[3:2];
            trace_sequence_mode  <= request_data[4];
          end
          REG_TRACE_INDEX: begin
            trace_read_index   <= request_data[10:0];
            trace_read_request <= 1'b1;
          end
          REG_TRIGGER0_MATCH: trace_trigger_match[0] <= request_data;
          REG_TRIGGER0_MASK:  trace_trigger_mask[0]  <= request_data;
          REG_TRIGGER0_POST:  trace_trigger_post[0]  <= (request_data > 32'd2047) ? 11'd2047 : request_data[10:0];
          REG_TRIGGER1_MATCH: trace_trigger_match[1] <= request_data;
          REG_TRIGGER1_MASK:  trace_trigger_mask[1]  <= request_data;
          REG_TRIGGER1_POST:  trace_trigger_post[1]  <= (request_data > 32'd2047) ? 11'd2047 : request_data[10:0];
          default: ;
        endcase

        // Saturate quotas at 4,095 cells, which is above the buffer size.
        if (is_quota)
          quota[port_index] <= (request_data > 32'd4095) ? 12'd4095 : request_data[11:0];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Counters

  logic [31:0] counter      [COUNTERS];
  logic [31:0] counter_next [COUNTERS];

  // add every unit's increment, also to a value the host writes
  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      logic [2:0] sum;
      sum = '0;
      for (int u = 0; u < UNITS; u++) sum = sum + 3'(count_increment[u][c]);
      counter_next[c] = ((host_write && is_counter && counter_index == 5'(c)) ? request_data : counter[c])
                        + 32'(sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COUNTERS; c++) counter[c] <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) counter[c] <= counter_next[c];
    end
  end

  // ---------------------------------------------------------------------
  // Read data

  always_comb begin
    read_value = '0;
    case (request_address)
      REG_ID:             read_value = FIC_ID_VALUE;
      REG_STATUS:         read_value = {27'b0, core_ready, lost_sticky, link_in_service};
      REG_TIMEOUT:        read_value = {24'b0, timeout_ticks};
      REG_MAP_INDEX:      read_value = {19'b0, map_request_source};
      REG_TRACE_CONTROL:  read_value = {27'b0, trace_sequence_mode, trace_trigger_enable, 1'b0, trace_capture_enable};
      REG_TRACE_STATUS:   read_value = {4'b0, trace_firing_row, trace_firing_lost, trace_trigger_matched,
                                        trace_wrapped, 1'b0, trace_write_index, trace_stopped};
      REG_TRACE_INDEX:    read_value = {21'b0, trace_read_index};
      REG_TRACE_DATA0:    read_value = trace_read_data[31:0];
      REG_TRACE_DATA1:    read_value = trace_read_data[63:32];
      REG_TRACE_DATA2:    read_value = {24'b0, trace_read_data[71:64]};
      REG_TRIGGER0_MATCH: read_value = trace_trigger_match[0];
      REG_TRIGGER0_MASK:  read_value = trace_trigger_mask[0];
      REG_TRIGGER0_POST:  read_value = {21'b0, trace_trigger_post[0]};
      REG_TRIGGER1_MATCH: read_value = trace_trigger_match[1];
      REG_TRIGGER1_MASK:  read_value = trace_trigger_mask[1];
      REG_TRIGGER1_POST:  read_value = {21'b0, trace_trigger_post[1]};
      default: begin
        if (is_counter)   read_value = counter[counter_index];
        if (is_quota)     read_value = {20'b0, quota[port_index]};
        if (is_port_used) read_value = {20'b0, port_used[port_index]};
      end
    endcase
    if (request_address >= SHELL_REG_BASE) read_value = '0;
  end

endmodule
