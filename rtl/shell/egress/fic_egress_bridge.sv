// Egress bridge and gigabit MAC

module fic_egress_bridge #(
  parameter int PORT = 0
) (
  // core clock side, both lanes
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 write_rst_n,
  input  logic [1:0]           egress_valid,
  input  logic [1:0][2:0]      egress_port,
  input  logic [1:0][127:0]    egress_data,
  input  logic [1:0]           egress_first,
  input  logic [1:0]           egress_last,
  input  logic [1:0][3:0]      egress_last_bytes,
  input  logic [1:0]           egress_bad,
  output logic                 egress_ready,
  output logic [9:0]           egress_free_beats,
  output logic                 egress_frame_sent,
  output logic                 egress_frame_flushed,
  input  logic                 egress_flush_hold,
  output logic                 frame_transmitted,

  // Ethernet clock side, one byte per clock
  input  logic                 ethernet_clk,
  input  logic                 ethernet_rst_n,
  input  logic                 mac_hold,
  output logic                 mac_idle,
  output logic [7:0]           tx_data,
  output logic                 tx_enable,
  output logic                 tx_error
);

  localparam int DEPTH         = 512;
  localparam int ADDRESS_BITS  = 9;
  localparam int POINTER_BITS  = ADDRESS_BITS + 1;
  localparam int FRAME_BITS    = 10;
  localparam int HALF_BITS     = FRAME_BITS / 2;
  localparam int LANE          = PORT % 2;
  localparam int MIN_FRAME     = 60;
  localparam int GAP_CLOCKS    = 11;   // plus the idle clock before the next preamble

  typedef struct packed {
    logic         first;
    logic         last;
    logic [3:0]   last_bytes;
    logic [127:0] data;
  } beat_t;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // Decode the upper half to binary and pass the lower half on as Gray
  function automatic logic [FRAME_BITS-1:0] gray_upper_half(input logic [FRAME_BITS-1:0] gray);
    logic [FRAME_BITS-1:0] value;
    value = gray;
    for (int i = HALF_BITS; i < FRAME_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // Finish the lower half from the top binary bit of the upper half
  function automatic logic [FRAME_BITS-1:0] gray_lower_half(input logic [FRAME_BITS-1:0] partial);
    logic [FRAME_BITS-1:0] value;
    value = partial;
    for (int i = 0; i < HALF_BITS; i++) value[i] = ^(partial[HALF_BITS:0] >> i);
    return value;
  endfunction

  // Ethernet FCS, reflected CRC-32, one byte
  function automatic logic [31:0] fcs_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) next = (next >> 1) ^ 32'hEDB8_8320;
      else                   next = next >> 1;
    end
    return next;
  endfunction

  // Resets

  // Take the write side's reset on the core clock. The reset control asserts write_rst_n in the
  // core clock that requests an Ethernet reset and releases it only after its own synchronizer
  // has seen the Ethernet domain leave reset, so no Ethernet reset edge reaches a core register.
  wire bridge_rst_n = write_rst_n;

  // Drop ready in the clock after the reset asserts, so the lane offers beats at two core edges
  // of the reset at most
  logic [1:0] write_active_delay;
  always_ff @(posedge core_clk) begin
    if (!bridge_rst_n) write_active_delay <= '0;
    else               write_active_delay <= {write_active_delay[0], 1'b1};
  end
  wire ethernet_active = write_active_delay[1] && bridge_rst_n;

  logic [1:0] mac_reset_sync;
  always_ff @(posedge ethernet_clk or negedge ethernet_rst_n) begin
    if (!ethernet_rst_n) mac_reset_sync <= '0;
    else                 mac_reset_sync <= {mac_reset_sync[0], 1'b1};
  end
  wire mac_rst_n = mac_reset_sync[1];

  // Hold the bridge's view of the core in reset with the core
  logic [1:0] core_reset_sync;
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_reset_sync <= '0;
    else             core_reset_sync <= {core_reset_sync[0], 1'b1};
  end
  wire core_active = core_reset_sync[1];

  // Write side, core clock

  wire         beat_valid = egress_valid[LANE] && egress_port[LANE] == 3'(PORT);
  wire         beat_first = egress_first[LANE];
  wire         beat_last  = egress_last[LANE];
  wire         beat_bad   = egress_bad[LANE];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] committed_pointer;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [FRAME_BITS-1:0]   committed_frames;
  logic [FRAME_BITS-1:0]   committed_frames_gray;
  logic [FRAME_BITS-1:0]   sent_frames_seen;
  logic                    frame_open;
  logic                    frame_overflow;

  // Start every frame at the committed pointer, so a first beat inside an open frame rolls back.
  // Refuse beats while the write side is in reset. The lane goes on for two clocks after the
  // write side reset asserts, because it sees egress_ready through two registers.
  wire                    beat_taken   = beat_valid && (beat_first || frame_open) && core_active
                                         && bridge_rst_n;
  wire [POINTER_BITS-1:0] beat_address = beat_first ? committed_pointer : write_pointer;

  // Compare pointers for equality, not by subtraction, to keep the carry chain out of the write enable
  wire [POINTER_BITS-1:0] read_pointer_wrapped = read_pointer_seen ^ POINTER_BITS'(DEPTH);
  wire                    full_at_commit       = committed_pointer == read_pointer_wrapped;
  wire                    full_at_write        = write_pointer == read_pointer_wrapped;
  wire                    bridge_full          = beat_first ? full_at_commit : full_at_write;

  wire                    beat_lost    = bridge_full || (!beat_first && frame_overflow);
  wire                    beat_write   = beat_taken && !beat_lost;
  wire                    frame_commit = beat_write && beat_last && !beat_bad;

  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] committed_pointer_next;
  logic                    frame_open_next;

  always_comb begin
    write_pointer_next     = write_pointer;
    committed_pointer_next = committed_pointer;
    frame_open_next        = frame_open && core_active;
    if (beat_taken) frame_open_next = !beat_last;
    if (beat_write) write_pointer_next = beat_address + 1'b1;
    if (frame_commit) committed_pointer_next = beat_address + 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!bridge_rst_n) begin
      write_pointer         <= '0;
      committed_pointer     <= '0;
      committed_frames      <= '0;
      committed_frames_gray <= '0;
      frame_open            <= 1'b0;
      frame_overflow        <= 1'b0;
    end else begin
      write_pointer     <= write_pointer_next;
      committed_pointer <= committed_pointer_next;
      frame_open        <= frame_open_next;
      if (beat_taken) frame_overflow <= beat_lost;

      if (frame_commit) begin
        committed_frames      <= committed_frames + 1'b1;
        committed_frames_gray <= to_gray(committed_frames + 1'b1);
      end
    end
  end

  // Frame FIFO
  // The read port reads the registered pointer every clock. Gating it with read_enable put that
  // enable on a route to the block RAM, wherever the placer put it, inside the MAC's loop.
  // The beat lands in the block RAM's own output register, a clock after the read, because the
  // RAM's unregistered output (4.26 ns) left too little of the clock for the route to the staged beat.
  beat_t                   write_beat;
  beat_t                   landed_beat;
  logic                    read_enable;
  logic [POINTER_BITS-1:0] read_pointer;

  assign write_beat = {beat_first, beat_last, egress_last_bytes[LANE], egress_data[LANE]};

  fic_registered_dual_clock_ram #(
    .DEPTH (DEPTH),
    .WIDTH ($bits(beat_t))
  ) frame_fifo (
    .write_clk     (core_clk),
    .write_enable  (beat_write),
    .write_address (beat_address[ADDRESS_BITS-1:0]),
    .write_data    (write_beat),
    .read_clk      (ethernet_clk),
    .read_enable   (1'b1),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (landed_beat)
  );

  // Ethernet to core crossings

  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [FRAME_BITS-1:0]   sent_frames_gray;
  logic [POINTER_BITS-1:0] read_pointer_meta, read_pointer_sync;
  logic [FRAME_BITS-1:0]   sent_frames_meta, sent_frames_sync;
  logic [FRAME_BITS-1:0]   sent_frames_binary;

  always_ff @(posedge core_clk) begin
    if (!bridge_rst_n) begin
      read_pointer_meta  <= '0;
      read_pointer_sync  <= '0;
      read_pointer_seen  <= '0;
      sent_frames_meta   <= '0;
      sent_frames_sync   <= '0;
      sent_frames_binary <= '0;
      sent_frames_seen   <= '0;
      frame_transmitted  <= 1'b0;
    end else begin
      read_pointer_meta  <= read_pointer_gray;
      read_pointer_sync  <= read_pointer_meta;
      read_pointer_seen  <= from_gray(read_pointer_sync);
      sent_frames_meta   <= sent_frames_gray;
      sent_frames_sync   <= sent_frames_meta;
      sent_frames_binary <= from_gray(sent_frames_sync);

      // Count one sent frame per clock
      frame_transmitted <= 1'b0;
      if (sent_frames_binary != sent_frames_seen) begin
        sent_frames_seen  <= sent_frames_seen + 1'b1;
        frame_transmitted <= 1'b1;
      end
    end
  end

  // Frame accounting towards the core

  // Owe the core one sent or flushed pulse for every good last beat, committed or not.
  // Frames still queued from before a core reset leave without a pulse.
  // A flushed pulse after a sent one would start a run in the core's report store, so it waits
  // while the core holds flushes. One after a flushed pulse joins that run and never waits.
  logic [FRAME_BITS-1:0] frames_owed;
  logic                  flushed_last;

  wire                  frame_written = beat_valid && beat_last && !beat_bad;
  wire [FRAME_BITS-1:0] outstanding   = committed_frames - sent_frames_seen;
  wire                  sent_event    = sent_frames_binary != sent_frames_seen;
  wire                  owed_sent     = sent_event && outstanding <= frames_owed;
  wire                  owed_flushed  = !owed_sent && frames_owed != 0 && outstanding == 0
                                        && (flushed_last || !egress_flush_hold);

  // Count the beat written in this clock in the free space
  wire [POINTER_BITS-1:0] fill_pointer = frame_open_next ? write_pointer_next : committed_pointer_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames_owed          <= '0;
      flushed_last         <= 1'b0;
      egress_frame_sent    <= 1'b0;
      egress_frame_flushed <= 1'b0;
      egress_ready         <= 1'b0;
      egress_free_beats    <= '0;
    end else begin
      frames_owed          <= frames_owed + FRAME_BITS'(frame_written)
                              - FRAME_BITS'(owed_sent) - FRAME_BITS'(owed_flushed);
      if (owed_sent || owed_flushed) flushed_last <= owed_flushed;
      egress_frame_sent    <= owed_sent;
      egress_frame_flushed <= owed_flushed;
      egress_ready         <= ethernet_active && core_active && frames_owed <= outstanding
                              && !(frame_written && !frame_commit);
      egress_free_beats    <= ethernet_active ? 10'(DEPTH) - (fill_pointer - read_pointer_seen) : '0;
    end
  end

  // Core to Ethernet crossing

  logic [FRAME_BITS-1:0] committed_frames_meta, committed_frames_sync;
  logic [FRAME_BITS-1:0] committed_frames_partial;
  logic [FRAME_BITS-1:0] committed_frames_seen;
  logic [FRAME_BITS-1:0] started_frames;
  logic [FRAME_BITS-1:0] sent_frames;

  // Decode the Gray count in two clocks, upper half first, to keep the XOR chain short
  always_ff @(posedge ethernet_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      committed_frames_meta    <= '0;
      committed_frames_sync    <= '0;
      committed_frames_partial <= '0;
      committed_frames_seen    <= '0;
    end else begin
      committed_frames_meta    <= committed_frames_gray;
      committed_frames_sync    <= committed_frames_meta;
      committed_frames_partial <= gray_upper_half(committed_frames_sync);
      committed_frames_seen    <= gray_lower_half(committed_frames_partial);
    end
  end

  // Compare the counts a clock ahead, to keep the compare off the start decision. A start
  // leaves MAC_IDLE for a whole frame and its gap, so the copy taken in a start's clock is unused.
  logic frame_ready;

  always_ff @(posedge ethernet_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) frame_ready <= 1'b0;
    else            frame_ready <= committed_frames_seen != started_frames;
  end

  // Beat fetch, one beat ahead of the byte stream

  logic  fetch_active;
  logic  fetch_pending;
  logic  fetch_landing;
  logic  staged_valid;
  beat_t staged_beat;
  logic  staged_take;
  logic  frame_start;

  assign read_enable = fetch_active && !fetch_pending && !fetch_landing && !staged_valid;

  always_ff @(posedge ethernet_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      fetch_active      <= 1'b0;
      fetch_pending     <= 1'b0;
      fetch_landing     <= 1'b0;
      staged_valid      <= 1'b0;
      staged_beat       <= '0;
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else begin
      // Read one beat at a time
      fetch_pending <= read_enable;
      fetch_landing <= fetch_pending;
      if (read_enable) begin
        read_pointer      <= read_pointer + 1'b1;
        read_pointer_gray <= to_gray(read_pointer + 1'b1);
      end

      // Stop at the frame's last beat, judged from the staged copy because the RAM output is slow
      if (fetch_landing) begin
        staged_beat  <= landed_beat;
        staged_valid <= 1'b1;
      end else if (staged_take) begin
        staged_valid <= 1'b0;
      end

      if (staged_valid && staged_beat.last) fetch_active <= 1'b0;

      if (frame_start) fetch_active <= 1'b1;
    end
  end

  // MAC transmit

  typedef enum logic [2:0] {
    MAC_IDLE,
    MAC_PREAMBLE,
    MAC_DATA,
    MAC_PAD,
    MAC_FCS,
    MAC_GAP
  } mac_state_t;

  mac_state_t   state;
  logic [3:0]   step;
  logic [10:0]  frame_bytes;
  logic [31:0]  crc;
  logic [127:0] current_data;
  logic         current_last;
  logic [3:0]   current_last_bytes;
  logic [3:0]   byte_index;
  logic         underrun;
  logic         load_data;

  wire [3:0]  beat_end   = current_last ? current_last_bytes : 4'd15;
  wire [7:0]  data_byte  = current_data[127:120];
  wire [10:0] bytes_next = frame_bytes + 1'b1;

  assign frame_start = state == MAC_IDLE && frame_ready && !fetch_active && !staged_valid && !mac_hold;

  // report the wire idle, between frames, for a commanded reset
  always_ff @(posedge ethernet_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) mac_idle <= 1'b1;
    else            mac_idle <= (state == MAC_IDLE && !frame_start) || state == MAC_GAP;
  end
  assign staged_take = (state == MAC_PREAMBLE && step == 4'd7)
                       || (state == MAC_DATA && byte_index == beat_end && !current_last);

  always_ff @(posedge ethernet_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      state              <= MAC_IDLE;
      step               <= '0;
      frame_bytes        <= '0;
      crc                <= '1;
      current_last       <= 1'b0;
      current_last_bytes <= '0;
      byte_index         <= '0;
      underrun           <= 1'b0;
      started_frames     <= '0;
      sent_frames        <= '0;
      sent_frames_gray   <= '0;
      tx_data            <= '0;
      tx_enable          <= 1'b0;
      tx_error           <= 1'b0;
    end else begin
      case (state)
        MAC_IDLE: begin
          tx_enable <= 1'b0;
          tx_error  <= 1'b0;
          tx_data   <= '0;
          if (frame_start) begin
            started_frames <= started_frames + 1'b1;
            state          <= MAC_PREAMBLE;
            step           <= '0;
          end
        end

        // Send seven preamble bytes and the SFD
        MAC_PREAMBLE: begin
          tx_enable   <= 1'b1;
          tx_data     <= step == 4'd7 ? 8'hD5 : 8'h55;
          step        <= step + 1'b1;
          frame_bytes <= '0;
          crc         <= '1;
          if (step == 4'd7) begin
            current_last       <= staged_beat.last;
            current_last_bytes <= staged_beat.last_bytes;
            byte_index         <= '0;
            underrun           <= !staged_valid || !staged_beat.first;
            state              <= MAC_DATA;
          end
        end

        // Send frame bytes from the top of each beat, with TX_ER if a beat was missing
        MAC_DATA: begin
          tx_data      <= data_byte;
          tx_error     <= underrun;
          crc          <= fcs_byte(crc, data_byte);
          frame_bytes  <= bytes_next;
          byte_index   <= byte_index + 1'b1;
          if (byte_index == beat_end) begin
            if (current_last) begin
              state <= MAC_FCS;
              step  <= '0;
              if (bytes_next < 11'(MIN_FRAME)) state <= MAC_PAD;
            end else begin
              current_last       <= staged_beat.last;
              current_last_bytes <= staged_beat.last_bytes;
              byte_index         <= '0;
              underrun           <= underrun || !staged_valid;
            end
          end
        end

        // Pad to 60 bytes
        MAC_PAD: begin
          tx_data     <= '0;
          crc         <= fcs_byte(crc, 8'h00);
          frame_bytes <= bytes_next;
          if (bytes_next == 11'(MIN_FRAME)) state <= MAC_FCS;
        end

        // Send the complemented CRC, low byte first
        MAC_FCS: begin
          tx_data <= ~crc[7:0];
          crc     <= {8'hFF, crc[31:8]};
          step    <= step + 1'b1;
          if (step == 4'd3) begin
            state <= MAC_GAP;
            step  <= '0;
          end
        end

        // Hold TX_EN low for the gap
        // Count the frame as sent in the first gap clock, when the output registers take its last
        // FCS byte. A lock loss stops the clock, and a frame counted a clock earlier was cut.
        MAC_GAP: begin
          tx_enable <= 1'b0;
          tx_error  <= 1'b0;
          tx_data   <= '0;
          step      <= step + 1'b1;
          if (step == '0) begin
            sent_frames      <= sent_frames + 1'b1;
            sent_frames_gray <= to_gray(sent_frames + 1'b1);
          end
          if (step == 4'(GAP_CLOCKS - 1)) state <= MAC_IDLE;
        end

        default: state <= MAC_IDLE;
      endcase
    end
  end

  // Byte shifter
  // Take the 128 load selects from one flop set a clock ahead, so the beat data can sit near the
  // block RAMs without pulling a select LUT out of the MAC loop. The shifter also runs outside
  // MAC_DATA, where its bytes are never sent, and every frame loads it at the SFD.
  always_ff @(posedge ethernet_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      load_data    <= 1'b0;
      current_data <= '0;
    end else begin
      load_data <= (state == MAC_PREAMBLE && step == 4'd6)
                   || (state == MAC_DATA && byte_index == 4'd14 && !current_last);
      if (load_data) current_data <= staged_beat.data;
      else           current_data <= current_data << 8;
    end
  end

endmodule
