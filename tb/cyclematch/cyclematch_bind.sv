// Cycle match binds

bind fic_core core_input_recorder cyclematch_recorder (
  .clk, .rst_n,
  .link_beat_valid, .link_beat_data, .link_clock_toggle, .link_fault, .link_in_service, .link_fifo_empty,
  .egress_ready, .egress_free_beats, .egress_frame_sent, .egress_frame_flushed,
  .reg_request_valid, .reg_request_write, .reg_request_address, .reg_request_data,
  .t2_response_valid, .t2_response_data
);

bind fic_core t2_port_tracer cyclematch_t2_tracer (
  .clk, .t2_request_valid, .t2_request_write, .t2_request_context, .t2_request_data,
  .t2_response_valid, .t2_response_data
);

bind fic_ram_1r1w macro_port_tracer #(
  .ADDRESS_BITS(ADDRESS_BITS), .WIDTH(WIDTH), .MASK_WIDTH(MASK_WIDTH)
) cyclematch_tracer (
  .clk, .write_enable, .write_address, .write_mask, .write_data, .read_enable, .read_address, .read_data
);
