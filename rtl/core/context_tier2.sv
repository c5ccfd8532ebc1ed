// Tier-2 queue, fill table and initialization

module context_tier2
  import fic_pkg::*;
#(
  parameter int QUEUE_DEPTH   = 4,
  parameter int LANDING_DEPTH = 4,
  localparam int FILLS        = QUEUE_DEPTH + LANDING_DEPTH,
  localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // initialization sweep
  output logic                          init_active,
  output logic [CONTEXT_BITS-1:0]       init_index,

  // allocations from the lookup, one per clock
  input  logic                          push_valid,
  input  logic                          push_spill,
  input  logic [CONTEXT_BITS-1:0]       push_spill_context,
  input  logic [CONTEXT_STATE_BITS-1:0] push_spill_data,
  input  logic [CONTEXT_BITS-1:0]       push_fill_context,
  input  logic [T1_SET_BITS-1:0]        push_set,
  input  logic [1:0]                    push_way,
  input  logic                          push_prefetch,
  output logic [QUEUE_BITS-1:0]         queue_count,

  // outstanding fills, oldest at the head
  output logic [FILLS-1:0]              fill_valid,
  output logic [FILLS-1:0][T1_SET_BITS-1:0] fill_set,
  output logic [FILLS-1:0][1:0]         fill_way,

  // fill data ready to land in tier 1
  output logic                          landing_valid,
  output logic [T1_SET_BITS-1:0]        landing_set,
  output logic [1:0]                    landing_way,
  output logic [CONTEXT_STATE_BITS-1:0] landing_data,
  input  logic                          landing_take,

  // tier-2 macro port
  output logic                          t2_request_valid,
  output logic                          t2_request_write,
  output logic [CONTEXT_BITS-1:0]       t2_request_context,
  output logic [CONTEXT_STATE_BITS-1:0] t2_request_data,
  input  logic                          t2_response_valid,
  input  logic [CONTEXT_STATE_BITS-1:0] t2_response_data,

  // events
  output logic                          count_fill,
  output logic                          count_spill,
  output logic                          trace_valid,
  output trace_record_t                 trace_record
);

  localparam int QUEUE_INDEX_BITS   = $clog2(QUEUE_DEPTH);
  localparam int FILL_INDEX_BITS    = $clog2(FILLS);
  localparam int LANDING_INDEX_BITS = $clog2(LANDING_DEPTH);
  localparam int LANDING_BITS       = $clog2(LANDING_DEPTH + 1);

  typedef struct packed {
    logic                          spill;
    logic                          fill_sent;
    logic [CONTEXT_BITS-1:0]       spill_context;
    logic [CONTEXT_STATE_BITS-1:0] spill_data;
    logic [CONTEXT_BITS-1:0]       fill_context;
    logic [T1_SET_BITS-1:0]        set;
    logic [1:0]                    way;
    logic                          prefetch;
  } request_t;

  request_t [QUEUE_DEPTH-1:0]      queue;
  logic [QUEUE_INDEX_BITS-1:0]     queue_head;
  logic [QUEUE_INDEX_BITS-1:0]     queue_tail;

  logic [FILL_INDEX_BITS-1:0]      fill_head;
  logic [FILL_INDEX_BITS-1:0]      fill_tail;

  logic [CONTEXT_STATE_BITS-1:0]   landing [LANDING_DEPTH];
  logic [LANDING_INDEX_BITS-1:0]   landing_head;
  logic [LANDING_INDEX_BITS-1:0]   landing_tail;
  logic [LANDING_BITS-1:0]         landing_count;
  logic [LANDING_BITS-1:0]         reads_in_flight;

  logic                            init_done;
  logic                            send_spill;
  logic                            send_fill;
  logic                            retire;
  logic                            read_credit;
  logic                            after_write;
  logic                            response_taken;
  request_t                        head;

  // sweep every context once after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_index <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 1'b1;
      if (&init_index) init_done <= 1'b1;
    end
  end

  assign init_active = !init_done;

  // Send the head's fill, then its spill. A read never goes in the clock after a write, because
  // the SRAM would start to drive DQ while the wrapper still holds the last write word on it.
  // The spill takes such a clock instead. The two commute, because a victim is never the
  // context that its own fill brings in.
  assign head        = queue[queue_head];
  assign read_credit = reads_in_flight + landing_count < LANDING_BITS'(LANDING_DEPTH);
  assign after_write = t2_request_valid && t2_request_write;
  assign send_fill   = init_done && queue_count != '0 && !head.fill_sent && read_credit && !after_write;
  assign send_spill  = init_done && queue_count != '0 && head.spill && !send_fill;
  assign retire      = (send_fill && !head.spill) || (send_spill && head.fill_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue       <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid) begin
        queue[queue_tail] <= '{spill: push_spill, fill_sent: 1'b0, spill_context: push_spill_context,
                               spill_data: push_spill_data, fill_context: push_fill_context,
                               set: push_set, way: push_way, prefetch: push_prefetch};
        queue_tail <= queue_tail + 1'b1;
      end
      if (send_spill) queue[queue_head].spill <= 1'b0;
      if (send_fill) queue[queue_head].fill_sent <= 1'b1;
      if (retire) queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + QUEUE_BITS'(push_valid) - QUEUE_BITS'(retire);
    end
  end

  // register the macro request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_request_valid   <= 1'b0;
      t2_request_write   <= 1'b0;
      t2_request_context <= '0;
      t2_request_data    <= '0;
    end else begin
      t2_request_valid   <= !init_done || send_spill || send_fill;
      t2_request_write   <= !init_done || send_spill;
      t2_request_context <= !init_done ? init_index : send_spill ? head.spill_context : head.fill_context;
      t2_request_data    <= !init_done ? '0 : head.spill_data;
    end
  end

  // count and trace every access after initialization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_fill   <= 1'b0;
      count_spill  <= 1'b0;
      trace_valid  <= 1'b0;
      trace_record <= '0;
    end else begin
      count_fill   <= send_fill;
      count_spill  <= send_spill;
      trace_valid  <= send_fill || send_spill;
      trace_record <= '{timestamp: '0,
                        event_type: send_spill ? EVENT_SPILL : EVENT_FILL,
                        detail: {3'd0, send_fill && head.prefetch},
                        context_number: send_spill ? head.spill_context : head.fill_context,
                        slot: '0,
                        extra: {2'd0, head.way, head.set}};
    end
  end

  // track outstanding fills in allocation order, which is also response order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_set   <= '0;
      fill_way   <= '0;
      fill_head  <= '0;
      fill_tail  <= '0;
    end else begin
      if (push_valid) begin
        fill_valid[fill_tail] <= 1'b1;
        fill_set[fill_tail]   <= push_set;
        fill_way[fill_tail]   <= push_way;
        fill_tail             <= fill_tail + 1'b1;
      end
      if (landing_take) begin
        fill_valid[fill_head] <= 1'b0;
        fill_head             <= fill_head + 1'b1;
      end
    end
  end

  // Take answers only after the initialization. The macro has no reset, so a read made before a
  // core reset is still answered four clocks later, inside the reset or the sweep, which makes no
  // read and lasts far longer than that.
  assign response_taken = t2_response_valid && init_done;

  // hold returned data until tier 1 takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_head    <= '0;
      landing_tail    <= '0;
      landing_count   <= '0;
      reads_in_flight <= '0;
    end else begin
      if (response_taken) landing_tail <= landing_tail + 1'b1;
      if (landing_take) landing_head <= landing_head + 1'b1;
      landing_count   <= landing_count + LANDING_BITS'(response_taken) - LANDING_BITS'(landing_take);
      reads_in_flight <= reads_in_flight + LANDING_BITS'(send_fill) - LANDING_BITS'(response_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (response_taken) landing[landing_tail] <= t2_response_data;
  end

  assign landing_valid = landing_count != '0;
  assign landing_data  = landing[landing_head];
  assign landing_set   = fill_set[fill_head];
  assign landing_way   = fill_way[fill_head];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (push_valid && queue_count == QUEUE_BITS'(QUEUE_DEPTH))
      $error("%m: tier-2 queue overflow");
    if (push_valid && fill_valid[fill_tail])
      $error("%m: fill table overflow");
    if (response_taken && reads_in_flight == '0)
      $error("%m: tier-2 response without a read");
    if (t2_request_valid && t2_request_write && send_fill)
      $error("%m: tier-2 read issued in the clock after a write");
  end
`endif

endmodule
