module tru_lane
  import tru_pkg::*;
(
  // clock, reset, scan
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out,

  // row-ID chain
  input  logic                          rin_valid,
  input  logic [SLOT_W-1:0]             rin_slot,
  input  logic [COUNT_W-1:0]            rin_count,
  input  logic [BATCH*ROW_W-1:0]        rin_row,
  output logic                          rout_valid,
  output logic [SLOT_W-1:0]             rout_slot,
  output logic [COUNT_W-1:0]            rout_count,
  output logic [BATCH*ROW_W-1:0]        rout_row,
  output logic                          adm_credit,

  // memory return
  input  logic                          mrsp_valid,
  input  logic [TAG_W-1:0]              mrsp_tag,
  input  logic [LINE_W-1:0]             mrsp_data,
  output logic                          mrsp_credit,
  output logic                          pb_free,

  // completion and retire
  output logic [COUNT_W-1:0]            done_count,
  input  logic                          ret_valid,
  input  logic [SLOT_W-1:0]             ret_slot,
  output logic [VALUE_W-1:0]            ret_data,

  // configuration and status
  input  logic                          cfg_start,
  input  logic                          cfg_drain,
  input  logic                          cfg_active,
  input  logic [1:0]                    cfg_width,
  input  logic [ROW_W-1:0]              cfg_first_row,
  input  logic [ADDR_W-1:0]             cfg_length,
  output logic [LANE_ERR_W-1:0]         sts_error
);

  localparam int M = ROWS_PER_CYCLE;
  localparam int QUEUE_LINES = 8;
  localparam int QUEUE_W = $clog2(QUEUE_LINES);
  localparam int FETCH_ENTRIES = (4 * M < 16) ? 16 : 32;

  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // reset and configuration registers
  logic              rst_n_q;
  logic              reset;
  logic              start;
  logic              drain;
  logic              active;
  logic [1:0]        width_code;
  logic [ROW_W-1:0]  first_row;
  logic [ADDR_W-1:0] stream_length;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // assertion enable
  // The checks wait until a reset has loaded this key, because a random start state holds garbage until the
  // reset reaches the lane, and matches the key only once in 65536 starts.
  localparam logic [15:0] RESET_KEY = 16'hA5C3;

  logic [15:0] reset_key;
  logic        checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_key <= RESET_KEY;
    end
  end

  assign checking = !reset && reset_key == RESET_KEY;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      drain <= 1'b0;
      active <= 1'b0;
    end else begin
      start <= cfg_start;
      drain <= cfg_drain;
      active <= cfg_active;
    end
  end

  always_ff @(posedge clk) begin
    width_code <= cfg_width;
    first_row <= cfg_first_row;
    stream_length <= cfg_length;
  end

  // row-ID chain
  always_ff @(posedge clk) begin
    if (reset) begin
      rout_valid <= 1'b0;
    end else begin
      rout_valid <= rin_valid;
    end
  end

  always_ff @(posedge clk) begin
    rout_slot <= rin_slot;
    rout_count <= rin_count;
    rout_row <= rin_row;
  end

  // errors
  logic error_page;
  logic error_run;
  logic error_beyond;
  logic tag_error;
  logic error_tag;
  logic error_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_tag <= 1'b0;
      sts_error <= '0;
    end else begin
      if (tag_error) begin
        error_tag <= 1'b1;
      end
      sts_error[ERR_PAGE] <= error_page;
      sts_error[ERR_RUN] <= error_run;
      sts_error[ERR_BEYOND] <= error_beyond;
      sts_error[ERR_TAG] <= error_tag;
    end
  end

  // After an error the lane releases lines without decoding, so that returns keep flowing. An inactive lane
  // does the same, because its only returns are stray ones that would otherwise be decoded as a page.
  assign error_any = error_page || error_run || error_beyond || error_tag;

  // page buffer and line queue
  logic                               line_read;
  logic [QUEUE_LINES-1:0][LINE_W-1:0] queue_data;
  logic [ADDR_W-1:0]                  lines_done;
  logic                               line_filled;
  logic [ADDR_W-1:0]                  read_limit;

  tru_lane_pbuf #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_pbuf (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .check_enable (checking),
    .start        (start),
    .drain        (drain || error_any || !active),
    .mrsp_valid   (mrsp_valid),
    .mrsp_tag     (mrsp_tag),
    .mrsp_data    (mrsp_data),
    .read_limit   (read_limit),
    .line_read    (line_read),
    .tag_error    (tag_error),
    .queue_data   (queue_data),
    .lines_done   (lines_done),
    .line_filled  (line_filled)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      mrsp_credit <= 1'b0;
      pb_free <= 1'b0;
    end else begin
      mrsp_credit <= line_read;
      pb_free <= line_read;
    end
  end

  // decoder
  logic                   first_valid;
  logic                   first_in_run;
  logic                   first_below;
  logic                   first_beyond;
  logic [15:0]            first_offset;
  logic                   flush;
  logic                   fetch_enable;
  logic                   cursor_enable;
  logic [ROW_W-1:0]       page_first;
  logic [ROW_W:0]         page_end;
  logic [ROW_W:0]         run_end;
  logic [ROW_W:0]         queue_end;
  logic [15:0]            run_base;
  logic [15:0]            line_mask;
  logic [16:0]            queue_limit;
  logic                   repeat_run;
  logic [VALUE_W-1:0]     repeat_value;
  logic [QUEUE_W-1:0]     data_start_low;

  tru_lane_decoder #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_decoder (
    .clk            (clk),
    .reset          (reset),
    .start          (start),
    .drain          (drain || error_tag),
    .active         (active),
    .width_code     (width_code),
    .first_row      (first_row),
    .stream_length  (stream_length),
    .queue_data     (queue_data),
    .lines_done     (lines_done),
    .line_filled    (line_filled),
    .read_limit     (read_limit),
    .first_valid    (first_valid),
    .first_in_run   (first_in_run),
    .first_below    (first_below),
    .first_beyond   (first_beyond),
    .first_offset   (first_offset),
    .flush          (flush),
    .fetch_enable   (fetch_enable),
    .cursor_enable  (cursor_enable),
    .page_first     (page_first),
    .page_end       (page_end),
    .run_end        (run_end),
    .queue_end      (queue_end),
    .run_base       (run_base),
    .line_mask      (line_mask),
    .queue_limit    (queue_limit),
    .repeat_run     (repeat_run),
    .repeat_value   (repeat_value),
    .data_start_low (data_start_low),
    .error_page     (error_page),
    .error_run      (error_run),
    .error_beyond   (error_beyond)
  );

  // row-ID staging
  logic [7:0]                value_write;
  logic [7:0][SLOT_W-4:0]    value_addr;
  logic [7:0][VALUE_W-1:0]   value_data;
  logic [7:0]                row_write;
  logic [7:0][SLOT_W-4:0]    row_addr;
  logic [7:0][ROW_W-1:0]     row_data;
  logic [SLOT_W-1:0]         written_slot;
  logic                      staging_overflow;

  tru_lane_stage u_stage (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .active       (active),
    .batch_valid  (rout_valid),
    .batch_slot   (rout_slot),
    .batch_count  (rout_count),
    .batch_row    (rout_row),
    .value_busy   (value_write),
    .row_write    (row_write),
    .row_addr     (row_addr),
    .row_data     (row_data),
    .written_slot (written_slot),
    .credit       (adm_credit),
    .overflow     (staging_overflow)
  );

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!staging_overflow)
        else $error("tru_lane: row-ID staging buffer overflow");
    end
  end

  // window slice
  logic [7:0]                retire_busy;
  logic [7:0]                fetch_read;
  logic [7:0][SLOT_W-4:0]    fetch_addr;
  logic [7:0][VALUE_W-1:0]   bank_data;

  tru_lane_slice u_slice (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .check_enable (checking),
    .value_write  (value_write),
    .value_addr   (value_addr),
    .value_data   (value_data),
    .row_write    (row_write),
    .row_addr     (row_addr),
    .row_data     (row_data),
    .ret_valid    (ret_valid),
    .ret_slot     (ret_slot),
    .ret_data     (ret_data),
    .retire_busy  (retire_busy),
    .fetch_read   (fetch_read),
    .fetch_addr   (fetch_addr),
    .bank_data    (bank_data)
  );

  // prefetch and cursor
  logic [SLOT_W-1:0]                head;
  logic [FETCH_ENTRIES-1:0]         consume;
  logic [FETCH_ENTRIES-1:0]         entry_valid;
  logic [FETCH_ENTRIES-1:0]         entry_go;
  logic [FETCH_ENTRIES-1:0]         entry_chain;
  logic [FETCH_ENTRIES-1:0]         entry_step;
  logic [FETCH_ENTRIES-1:0]         entry_settled;
  logic [FETCH_ENTRIES-1:0][2:0]    entry_word;
  logic [FETCH_ENTRIES-1:0]         entry_in_run;
  logic [FETCH_ENTRIES-1:0]         entry_below;
  logic [FETCH_ENTRIES-1:0]         entry_beyond;
  logic [FETCH_ENTRIES-1:0][15:0]   entry_offset;

  tru_lane_prefetch #(
    .ENTRIES (FETCH_ENTRIES)
  ) u_prefetch (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .flush        (flush),
    .enable       (fetch_enable),
    .head         (head),
    .written_slot (written_slot),
    .consume      (consume),
    .retire_busy  (retire_busy),
    .fetch_read   (fetch_read),
    .fetch_addr   (fetch_addr),
    .bank_data    (bank_data),
    .page_first   (page_first),
    .page_end     (page_end),
    .run_end      (run_end),
    .queue_end    (queue_end),
    .run_base     (run_base),
    .line_mask    (line_mask),
    .queue_limit  (queue_limit),
    .repeat_run   (repeat_run),
    .width_code   (width_code),
    .entry_valid  (entry_valid),
    .entry_go     (entry_go),
    .entry_chain  (entry_chain),
    .entry_step   (entry_step),
    .entry_settled (entry_settled),
    .entry_word   (entry_word),
    .entry_in_run (entry_in_run),
    .entry_below  (entry_below),
    .entry_beyond (entry_beyond),
    .entry_offset (entry_offset)
  );

  logic                         take_valid;
  logic [COUNT_W-1:0]           take_count;
  logic [SLOT_W-1:0]            take_slot;
  logic                         take_repeat;
  logic [VALUE_W-1:0]           take_value;
  logic [7:0][QUEUE_W-1:0]      take_column;
  logic [M-1:0][5:0]            take_byte;

  tru_lane_cursor #(
    .ENTRIES (FETCH_ENTRIES),
    .QUEUE_W (QUEUE_W)
  ) u_cursor (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .enable       (cursor_enable),
    .entry_valid  (entry_valid),
    .entry_go     (entry_go),
    .entry_chain  (entry_chain),
    .entry_step   (entry_step),
    .entry_settled (entry_settled),
    .entry_word   (entry_word),
    .entry_in_run (entry_in_run),
    .entry_below  (entry_below),
    .entry_beyond (entry_beyond),
    .entry_offset (entry_offset),
    .width_code   (width_code),
    .data_start   (data_start_low),
    .repeat_run   (repeat_run),
    .repeat_value (repeat_value),
    .head         (head),
    .consume      (consume),
    .first_valid  (first_valid),
    .first_in_run (first_in_run),
    .first_below  (first_below),
    .first_beyond (first_beyond),
    .first_offset (first_offset),
    .take_valid   (take_valid),
    .take_count   (take_count),
    .take_slot    (take_slot),
    .take_repeat  (take_repeat),
    .take_value   (take_value),
    .take_column  (take_column),
    .take_byte    (take_byte)
  );

  // unpacker
  tru_lane_unpack #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_unpack (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .active       (active),
    .take_valid   (take_valid),
    .take_count   (take_count),
    .take_slot    (take_slot),
    .take_repeat  (take_repeat),
    .take_value   (take_value),
    .take_column  (take_column),
    .take_byte    (take_byte),
    .width_code   (width_code),
    .queue_data   (queue_data),
    .value_write  (value_write),
    .value_addr   (value_addr),
    .value_data   (value_data),
    .done_count   (done_count)
  );

endmodule
