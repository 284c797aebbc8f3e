// Activity monitors of the sustained workload, bound beside the design

// register-file ports
// The monitors count against the free clock, since the ports' own clocks are gated by their enables.
bind tru_pb_ram tru_activity_ram u_activity (.wclk(clk), .wen_in(write_enable), .rclk(clk), .ren_in(read_enable));
bind tru_win_ram tru_activity_ram u_activity (.wclk(clk), .wen_in(write_enable), .rclk(clk), .ren_in(read_enable));

// lane ports and configuration
bind tru_lane tru_activity_group #(
  .NAME("config_copy"), .WIDTH(74), .ENABLE("cfg_start (proposed)")
) u_activity_config (
  .clk(clk), .enable(cfg_start), .value({width_code, first_row, stream_length})
);

bind tru_lane tru_activity_group #(
  .NAME("chain_register"), .WIDTH(333), .ENABLE("rin_valid (proposed)")
) u_activity_chain (
  .clk(clk), .enable(rin_valid), .value({rout_slot, rout_count, rout_row})
);

// page buffer
bind tru_lane_pbuf tru_activity_group #(
  .NAME("return_register"), .WIDTH(519), .ENABLE("mrsp_valid (proposed)")
) u_activity_return (
  .clk(clk), .enable(mrsp_valid), .value({return_tag, return_data})
);

bind tru_lane_pbuf tru_activity_group #(
  .NAME("line_valid"), .WIDTH(128), .ENABLE("reset, start, return_valid or read_issue")
) u_activity_line_valid (
  .clk(clk), .enable(reset || start || return_valid || read_issue), .value(line_valid)
);

bind tru_lane_pbuf tru_activity_group #(
  .NAME("reader_counters"), .GATES(2), .WIDTH(32), .ENABLE("read_issue, fill_valid (and reset, start)")
) u_activity_reader (
  .clk(clk), .enable({reset || start || read_issue, reset || start || fill_valid}), .value({read_line, lines_done})
);

bind tru_lane_pbuf tru_activity_group #(
  .NAME("line_queue"), .GATES(8), .WIDTH(512), .ENABLE("fill_valid and fill_entry")
) u_activity_queue (
  .clk(clk), .enable(fill_valid ? 8'(1 << fill_entry) : 8'h00), .value(queue_data)
);

// row-ID staging
bind tru_lane_stage tru_activity_group #(
  .NAME("staging_entries"), .GATES(4), .WIDTH(347), .ENABLE("batch_valid and tail")
) u_activity_entries (
  .clk(clk),
  .enable(batch_valid ? 4'(1 << tail) : 4'h0),
  .value({entry_slot[3], entry_addr_next[3], entry_wrap[3], entry_count[3], entry_row[3],
          entry_slot[2], entry_addr_next[2], entry_wrap[2], entry_count[2], entry_row[2],
          entry_slot[1], entry_addr_next[1], entry_wrap[1], entry_count[1], entry_row[1],
          entry_slot[0], entry_addr_next[0], entry_wrap[0], entry_count[0], entry_row[0]})
);

bind tru_lane_stage tru_activity_group #(
  .NAME("staging_done"), .GATES(4), .WIDTH(8), .ENABLE("head_valid and head, or batch_valid and tail")
) u_activity_done (
  .clk(clk),
  .enable((head_valid ? 4'(1 << head) : 4'h0) | (batch_valid ? 4'(1 << tail) : 4'h0)),
  .value({entry_done[3], entry_done[2], entry_done[1], entry_done[0]})
);

// window slice
bind tru_lane_slice tru_activity_group #(
  .NAME("retire_output"), .WIDTH(64), .ENABLE("output_valid")
) u_activity_output (
  .clk(clk), .enable(output_valid), .value(ret_data)
);

bind tru_lane_slice tru_activity_group #(
  .NAME("retire_slot"), .WIDTH(9), .ENABLE("ret_valid (proposed)")
) u_activity_retire_slot (
  .clk(clk), .enable(ret_valid), .value(retire_slot)
);

// decoder
bind tru_lane_decoder tru_activity_group #(
  .NAME("decoder_pipeline"), .WIDTH(137), .ENABLE("every cycle")
) u_activity_pipeline (
  .clk(clk), .enable(1'b1), .value({first_line_offset, data_ahead, present_lines, queue_limit, queue_end})
);

bind tru_lane_decoder tru_activity_group #(
  .NAME("page_header"), .WIDTH(33), .ENABLE("PAGE_WAIT with the header present")
) u_activity_page_header (
  .clk(clk),
  .enable(!reset && !start && state == PAGE_WAIT && page_line != stream_length && page_present),
  .value({page_magic_ok, page_rows, page_lines})
);

bind tru_lane_decoder tru_activity_group #(
  .NAME("page_bounds"), .WIDTH(73), .ENABLE("PAGE_CHECK")
) u_activity_page_bounds (
  .clk(clk), .enable(!reset && !start && state == PAGE_CHECK), .value({page_end_line, page_end})
);

bind tru_lane_decoder tru_activity_group #(
  .NAME("run_header"), .WIDTH(82), .ENABLE("RUN_WAIT with the header present")
) u_activity_run_header (
  .clk(clk),
  .enable(!reset && !start && state == RUN_WAIT && !({1'b0, run_line} >= page_end_line) && run_present),
  .value({run_literal, run_kind_ok, run_rows, repeat_value})
);

bind tru_lane_decoder tru_activity_group #(
  .NAME("run_bounds"), .WIDTH(106), .ENABLE("RUN_CHECK and RUN_FLUSH")
) u_activity_run_bounds (
  .clk(clk),
  .enable(!reset && !start && (state == RUN_CHECK || state == RUN_FLUSH)),
  .value({run_end_offset, run_end, run_lines, next_line})
);

bind tru_lane_decoder tru_activity_group #(
  .NAME("run_position"), .WIDTH(193), .ENABLE("reset, start, PAGE_TEST or RUN_ACTIVE")
) u_activity_run_position (
  .clk(clk),
  .enable(reset || start || state == PAGE_TEST || state == RUN_ACTIVE),
  .value({run_line, data_start, run_start, run_base_row, page_line, page_first})
);

// prefetch buffer
bind tru_lane_prefetch tru_activity_group #(
  .NAME("prefetch_offsets"), .GATES(ENTRIES), .WIDTH(16), .ENABLE("arrive (proposed)")
) u_activity_offsets (
  .clk(clk), .enable(arrive), .value(entry_offset)
);

bind tru_lane_prefetch tru_activity_group #(
  .NAME("prefetch_below"), .GATES(ENTRIES), .WIDTH(1), .ENABLE("arrive")
) u_activity_below (
  .clk(clk), .enable(arrive), .value(entry_below)
);

bind tru_lane_prefetch tru_activity_group #(
  .NAME("prefetch_beyond"), .GATES(ENTRIES), .WIDTH(1), .ENABLE("arrive")
) u_activity_beyond (
  .clk(clk), .enable(arrive), .value(entry_beyond)
);

bind tru_lane_prefetch tru_activity_group #(
  .NAME("prefetch_in_run"), .GATES(ENTRIES), .WIDTH(1), .ENABLE("arrive")
) u_activity_in_run (
  .clk(clk), .enable(arrive), .value(entry_in_run)
);

bind tru_lane_prefetch tru_activity_group #(
  .NAME("prefetch_pipeline"), .WIDTH(6 * ENTRIES), .ENABLE("every cycle")
) u_activity_fetch_pipeline (
  .clk(clk), .enable(1'b1), .value({entry_line_ok, entry_same_line, entry_next_line, entry_word})
);

bind tru_lane_prefetch tru_activity_group #(
  .NAME("prefetch_choice"), .GATES(8), .WIDTH(INDEX_W + SLOT_W - 3), .ENABLE("not held by the retire read")
) u_activity_choice (
  .clk(clk),
  .enable(~(chosen_valid & retire_busy)),
  .value({chosen_entry[7], chosen_addr[7], chosen_entry[6], chosen_addr[6], chosen_entry[5], chosen_addr[5],
          chosen_entry[4], chosen_addr[4], chosen_entry[3], chosen_addr[3], chosen_entry[2], chosen_addr[2],
          chosen_entry[1], chosen_addr[1], chosen_entry[0], chosen_addr[0]})
);

bind tru_lane_prefetch tru_activity_group #(
  .NAME("prefetch_arrive_entry"), .GATES(8), .WIDTH(INDEX_W), .ENABLE("fetch_read (proposed)")
) u_activity_arrive (
  .clk(clk), .enable(fetch_read), .value({arrive_entry[7], arrive_entry[6], arrive_entry[5], arrive_entry[4],
                                       arrive_entry[3], arrive_entry[2], arrive_entry[1], arrive_entry[0]})
);

// cursor
bind tru_lane_cursor tru_activity_group #(
  .NAME("cursor_take"), .WIDTH($bits({take_count, take_slot, take_repeat, take_value, take_column, take_byte})),
  .ENABLE("enable (proposed)")
) u_activity_take (
  .clk(clk), .enable(enable), .value({take_count, take_slot, take_repeat, take_value, take_column, take_byte})
);

bind tru_lane_cursor tru_activity_group #(
  .NAME("cursor_take_rows"), .WIDTH($bits({take_count, take_slot, take_repeat, take_value, take_column, take_byte})),
  .ENABLE("take[0], a row is taken (proposed)")
) u_activity_take_rows (
  .clk(clk), .enable(take[0]), .value({take_count, take_slot, take_repeat, take_value, take_column, take_byte})
);

// unpacker
bind tru_lane_unpack tru_activity_group #(
  .NAME("unpack_word"),
  .WIDTH($bits(word_count) + $bits(word_slot) + $bits(word_repeat) + $bits(word_value) + $bits(word) + $bits(word_byte)),
  .ENABLE("take_valid (proposed)")
) u_activity_word (
  .clk(clk), .enable(take_valid), .value({>>{word_count, word_slot, word_repeat, word_value, word, word_byte}})
);

bind tru_lane_unpack tru_activity_group #(
  .NAME("unpack_value"), .WIDTH($bits(value_count) + $bits(value) + $bits(value_addr) + $bits(bank_row)),
  .ENABLE("word_valid (proposed)")
) u_activity_value (
  .clk(clk), .enable(word_valid), .value({>>{value_count, value, value_addr, bank_row}})
);

// top: APB register file (pclk)
bind tru_apb_regs tru_activity_group #(
  .NAME("apb_config"), .WIDTH($bits({ctrl_enable, ctrl_mask, col_base, col_length, col_first_row, col_width})),
  .ENABLE("write_ok and config_reg")
) u_activity_config (
  .clk(pclk), .enable(!apb_rst_n || (write_ok && config_reg)),
  .value({ctrl_enable, ctrl_mask, col_base, col_length, col_first_row, col_width})
);

bind tru_apb_regs tru_activity_group #(
  .NAME("apb_command"),
  .WIDTH($bits({cmd_start, cmd_stop, cmd_enable, cmd_mask, cmd_base, cmd_length, cmd_first_row, cmd_width})),
  .ENABLE("write_ok and cmd_reg")
) u_activity_command (
  .clk(pclk), .enable(write_ok && cmd_reg),
  .value({cmd_start, cmd_stop, cmd_enable, cmd_mask, cmd_base, cmd_length, cmd_first_row, cmd_width})
);

bind tru_apb_regs tru_activity_group #(
  .NAME("apb_status_copy"), .WIDTH($bits({copy_state, copy_error, copy_tuples, copy_batches})),
  .ENABLE("sts_req and sts_ack_sync")
) u_activity_status (
  .clk(pclk), .enable(sts_req && sts_ack_sync), .value({copy_state, copy_error, copy_tuples, copy_batches})
);

bind tru_apb_regs tru_activity_group #(
  .NAME("apb_read_data"), .WIDTH(33), .ENABLE("psel or reset (proposed)")
) u_activity_read (
  .clk(pclk), .enable(psel || !apb_rst_n), .value({prdata, pslverr})
);

// top: core control
bind tru_core_ctl tru_activity_group #(
  .NAME("core_config"), .WIDTH($bits({cfg_base, cfg_length, cfg_first_row, cfg_width})), .ENABLE("take_start")
) u_activity_config (
  .clk(clk), .enable(take_start), .value({cfg_base, cfg_length, cfg_first_row, cfg_width})
);

bind tru_core_ctl tru_activity_group #(
  .NAME("core_snapshot"), .WIDTH($bits({snap_state, snap_error, snap_tuples, snap_batches})),
  .ENABLE("sts_req_sync and not sts_ack")
) u_activity_snapshot (
  .clk(clk), .enable(sts_req_sync && !sts_ack), .value({snap_state, snap_error, snap_tuples, snap_batches})
);

// top: admission
bind tru_admit tru_activity_group #(
  .NAME("admit_port"), .WIDTH($bits(port_count) + $bits(port_row)), .ENABLE("rid_valid and rid_ready (proposed)")
) u_activity_port (
  .clk(clk), .enable(rid_valid && rid_ready), .value({>>{port_count, port_row}})
);

bind tru_admit tru_activity_group #(
  .NAME("admit_sent"), .WIDTH($bits({sent_slot, sent_count, sent_row})), .ENABLE("accept (proposed)")
) u_activity_sent (
  .clk(clk), .enable(accept), .value({sent_slot, sent_count, sent_row})
);

// top: retire path and output
bind tru tru_activity_group #(
  .NAME("tap_capture"), .GATES(LANES), .WIDTH(VALUE_W), .ENABLE("retire stage 2 (proposed)")
) u_activity_tap (
  .clk(clk), .enable({LANES{u_ret_path.valid_line[2]}}), .value(tap_ret_data)
);

bind tru_ret_path tru_activity_group #(
  .NAME("strip_stage"), .WIDTH($bits(tuple_data)), .ENABLE("retire stage 3 (proposed)")
) u_activity_strip (
  .clk(clk), .enable(valid_line[3]), .value(tuple_data)
);

bind tru_out_fifo tru_activity_group #(
  .NAME("fifo_entries"), .GATES(ENTRIES), .WIDTH(LANES * VALUE_W + SLOT_W), .ENABLE("in_valid and write_pointer")
) u_activity_entries (
  .clk(clk),
  .enable(in_valid ? ENTRIES'(1 << write_pointer) : '0),
  .value({data_store[7], slot_store[7], data_store[6], slot_store[6], data_store[5], slot_store[5],
          data_store[4], slot_store[4], data_store[3], slot_store[3], data_store[2], slot_store[2],
          data_store[1], slot_store[1], data_store[0], slot_store[0]})
);

bind tru_out_fifo tru_activity_group #(
  .NAME("tuple_register"), .WIDTH(LANES * VALUE_W + SLOT_W), .ENABLE("load")
) u_activity_tuple (
  .clk(clk), .enable(load), .value({tup_data, tup_slot})
);

bind tru_out_fifo tru_activity_group #(
  .NAME("tuple_register_new"), .WIDTH(LANES * VALUE_W + SLOT_W), .ENABLE("load with a tuple to take (proposed)")
) u_activity_tuple_new (
  .clk(clk), .enable(load && (!empty || in_valid)), .value({tup_data, tup_slot})
);

// top: requests and returns
bind tru_req_arb tru_activity_group #(
  .NAME("request_address"), .GATES(LANES), .WIDTH(ADDR_W), .ENABLE("start or grant")
) u_activity_address (
  .clk(clk), .enable(start ? '1 : grant), .value(next_addr)
);

bind tru_req_arb tru_activity_group #(
  .NAME("request_left"), .GATES(LANES), .WIDTH(ADDR_W), .ENABLE("start or grant")
) u_activity_left (
  .clk(clk), .enable(rst || start ? '1 : grant), .value(lines_left)
);

bind tru_req_arb tru_activity_group #(
  .NAME("request_after"), .WIDTH($bits({left_after, tag_after, addr_after})), .ENABLE("every cycle")
) u_activity_after (
  .clk(clk), .enable(1'b1), .value({left_after, tag_after, addr_after})
);

bind tru_rsp_check tru_activity_group #(
  .NAME("return_tags"), .GATES(LANES), .WIDTH(TAG_W), .ENABLE("mrsp_valid (proposed)")
) u_activity_tags (
  .clk(clk), .enable(mrsp_valid), .value(return_tag)
);
