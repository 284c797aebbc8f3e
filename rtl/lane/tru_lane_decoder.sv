// Run decoder of one lane.
// The decoder walks the page and run headers of the column stream in the line queue and holds the
// bounds of the current page and run. The ends of the page, the run and the queued part of a run are
// one bit wider than a row ID, so that an end at 2^40 (a last row of 0xFF_FFFF_FFFF) does not wrap.
// A page whose rows all lie before the next requested row is
// skipped from its header alone. Each change of bounds flushes the prefetch buffer, and the advance
// to the next run or page is decided from the first row at the head.
module tru_lane_decoder
  import tru_pkg::*;
#(
  parameter int QUEUE_LINES = 8
)
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               start,
  input  logic                               drain,
  input  logic                               active,

  input  logic [1:0]                         width_code,
  input  logic [ROW_W-1:0]                   first_row,
  input  logic [ADDR_W-1:0]                  stream_length,

  input  logic [QUEUE_LINES-1:0][LINE_W-1:0] queue_data,
  input  logic [ADDR_W-1:0]                  lines_done,
  input  logic                               line_filled,
  output logic [ADDR_W-1:0]                  read_limit,

  input  logic                               first_valid,
  input  logic                               first_in_run,
  input  logic                               first_below,
  input  logic                               first_beyond,
  input  logic [15:0]                        first_offset,

  output logic                               flush,
  output logic                               fetch_enable,
  output logic                               cursor_enable,
  output logic [ROW_W-1:0]                   page_first,
  output logic [ROW_W:0]                     page_end,
  output logic [ROW_W:0]                     run_end,
  output logic [ROW_W:0]                     queue_end,
  output logic [15:0]                        run_base,
  output logic [15:0]                        line_mask,
  output logic [16:0]                        queue_limit,
  output logic                               repeat_run,
  output logic [VALUE_W-1:0]                 repeat_value,
  output logic [$clog2(QUEUE_LINES)-1:0]     data_start_low,

  output logic                               error_page,
  output logic                               error_run,
  output logic                               error_beyond
);

  localparam int QUEUE_W = $clog2(QUEUE_LINES);

  localparam logic [7:0] PAGE_MAGIC = 8'h50;
  localparam logic [7:0] REPEAT_KIND = 8'h52;
  localparam logic [7:0] LITERAL_KIND = 8'h4C;

  typedef enum logic [3:0] {
    PAGE_WAIT,
    PAGE_CHECK,
    PAGE_BOUNDS,
    PAGE_TEST,
    RUN_WAIT,
    RUN_CHECK,
    RUN_FLUSH,
    RUN_ACTIVE,
    HALT
  } state_t;

  state_t state;

  // page registers
  logic [ADDR_W-1:0] page_line;
  logic              page_magic_ok;
  logic [15:0]       page_rows;
  logic [15:0]       page_lines;
  logic [ADDR_W:0]   page_end_line;

  // run registers
  logic [ADDR_W-1:0] run_line;
  logic [ADDR_W-1:0] data_start;
  logic [ADDR_W:0]   next_line;
  logic [16:0]       run_start;
  logic [16:0]       run_end_offset;
  logic [15:0]       run_rows;
  logic [15:0]       run_lines;
  logic              run_literal;
  logic              run_kind_ok;
  logic [ROW_W-1:0]  run_base_row;

  // width-dependent shifts
  logic [2:0]  line_shift;
  logic [15:0] value_mask;
  logic [63:0] width_mask;

  always_comb begin
    case (width_code)
      2'd0: begin
        line_shift = 3'd6;
        width_mask = 64'h0000_0000_0000_00ff;
      end
      2'd1: begin
        line_shift = 3'd5;
        width_mask = 64'h0000_0000_0000_ffff;
      end
      2'd2: begin
        line_shift = 3'd4;
        width_mask = 64'h0000_0000_ffff_ffff;
      end
      default: begin
        line_shift = 3'd3;
        width_mask = '1;
      end
    endcase
    value_mask = 16'((17'd1 << line_shift) - 17'd1);
  end

  // header line
  logic [LINE_W-1:0] header_line;
  logic [127:0]      header;
  logic              page_present;
  logic              run_present;
  logic              unused_header;

  assign header_line = (state == RUN_WAIT) ? queue_data[run_line[QUEUE_W-1:0]] : queue_data[page_line[QUEUE_W-1:0]];
  assign header = header_line[127:0];
  assign unused_header = ^{header_line[LINE_W-1:128], header[63:40]};
  assign page_present = page_line < lines_done;
  assign run_present = run_line < lines_done;

  // first row at the head, registered for the read limit
  logic        first_ok;
  logic [15:0] first_line_offset;
  logic [ADDR_W-1:0] data_ahead;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      first_ok <= 1'b0;
    end else begin
      first_ok <= state == RUN_ACTIVE && !flush && first_valid && first_in_run && !first_below;
    end
  end

  always_ff @(posedge clk) begin
    first_line_offset <= first_offset >> line_shift;
  end

  // The reader may run QUEUE_LINES lines ahead of the lowest line still needed.
  always_ff @(posedge clk) begin
    data_ahead <= data_start + ADDR_W'(QUEUE_LINES);
  end

  // Lines of the current literal run in the queue give a bound on the run offset. The count is
  // kept by increments and recounted once, in the cycle after the run moves, to keep the subtract
  // off the path to the limit. The limit is not used before the run's flush.
  logic [ADDR_W-1:0] present_lines;
  logic [19:0]       present_limit;
  logic              recount;

  assign present_limit = 20'(present_lines[13:0]) << line_shift;

  always_ff @(posedge clk) begin
    if (recount) begin
      present_lines <= lines_done - data_start + ADDR_W'(line_filled);
    end else begin
      present_lines <= present_lines + ADDR_W'(line_filled);
    end

    if (present_lines[ADDR_W-1]) begin
      queue_limit <= '0;
    end else if (|present_lines[ADDR_W-2:14] || present_limit[19:16] != 4'h0) begin
      queue_limit <= 17'h10000;
    end else begin
      queue_limit <= 17'(present_limit);
    end
    queue_end <= {1'b0, run_base_row} + (ROW_W+1)'(queue_limit);
  end

  assign run_base = run_base_row[15:0];
  assign data_start_low = data_start[QUEUE_W-1:0];

  // walk
  always_ff @(posedge clk) begin
    if (reset) begin
      error_page <= 1'b0;
      error_run <= 1'b0;
      error_beyond <= 1'b0;
    end

    if (reset || start) begin
      state <= PAGE_WAIT;
      page_line <= '0;
      page_first <= first_row;
      read_limit <= ADDR_W'(QUEUE_LINES);
      flush <= 1'b0;
      repeat_run <= 1'b1;
      line_mask <= '0;
      run_line <= '0;
      data_start <= '0;
      recount <= 1'b1;
    end else begin
      flush <= 1'b0;
      recount <= 1'b0;
      case (state)
        PAGE_WAIT: begin
          read_limit <= page_line + ADDR_W'(QUEUE_LINES);
          if (page_line == stream_length) begin
            if (first_valid) begin
              error_beyond <= 1'b1;
              state <= HALT;
            end
          end else if (page_present) begin
            page_magic_ok <= header[7:0] == PAGE_MAGIC;
            page_rows <= header[23:8];
            page_lines <= header[39:24];
            state <= PAGE_CHECK;
          end
        end

        PAGE_CHECK: begin
          page_end_line <= {1'b0, page_line} + (ADDR_W+1)'(page_lines);
          page_end <= {1'b0, page_first} + (ROW_W+1)'(page_rows);
          if (!page_magic_ok || page_rows == 16'd0 || page_lines < 16'd2) begin
            error_page <= 1'b1;
            state <= HALT;
          end else begin
            state <= PAGE_BOUNDS;
          end
        end

        PAGE_BOUNDS: begin
          if (page_end_line > {1'b0, stream_length}) begin
            error_page <= 1'b1;
            state <= HALT;
          end else begin
            flush <= 1'b1;
            state <= PAGE_TEST;
          end
        end

        // The flush is a register, so the entries still hold the old flags while it is high and
        // every decision on the first row waits for the cycle after.
        PAGE_TEST: begin
          if (first_valid && !flush) begin
            if (first_below) begin
              error_beyond <= 1'b1;
              state <= HALT;
            end else if (first_beyond) begin
              page_line <= page_end_line[ADDR_W-1:0];
              page_first <= page_end[ROW_W-1:0];
              state <= PAGE_WAIT;
            end else begin
              run_line <= page_line + 1'b1;
              data_start <= page_line + ADDR_W'(2);
              recount <= 1'b1;
              run_start <= '0;
              run_base_row <= page_first;
              state <= RUN_WAIT;
            end
          end
        end

        RUN_WAIT: begin
          read_limit <= run_line + ADDR_W'(QUEUE_LINES);
          if ({1'b0, run_line} >= page_end_line) begin
            error_page <= 1'b1;
            state <= HALT;
          end else if (run_present) begin
            run_literal <= header[7:0] == LITERAL_KIND;
            run_kind_ok <= header[7:0] == LITERAL_KIND || header[7:0] == REPEAT_KIND;
            run_rows <= header[23:8];
            repeat_value <= header[127:64] & width_mask;
            state <= RUN_CHECK;
          end
        end

        RUN_CHECK: begin
          run_end_offset <= run_start + 17'(run_rows);
          run_end <= {1'b0, run_base_row} + (ROW_W+1)'(run_rows);
          run_lines <= 16'((17'(run_rows) + 17'(value_mask)) >> line_shift);
          repeat_run <= !run_literal;
          line_mask <= run_literal ? ~value_mask : 16'h0000;
          if (!run_kind_ok || run_rows == 16'd0) begin
            error_run <= 1'b1;
            state <= HALT;
          end else begin
            state <= RUN_FLUSH;
          end
        end

        RUN_FLUSH: begin
          next_line <= run_literal ? {1'b0, data_start} + (ADDR_W+1)'(run_lines) : {1'b0, data_start};
          if (run_end_offset > {1'b0, page_rows}) begin
            error_page <= 1'b1;
            state <= HALT;
          end else begin
            flush <= 1'b1;
            state <= RUN_ACTIVE;
          end
        end

        RUN_ACTIVE: begin
          if (!run_literal) begin
            read_limit <= next_line[ADDR_W-1:0] + ADDR_W'(QUEUE_LINES);
          end else if (first_ok) begin
            read_limit <= data_ahead + ADDR_W'(first_line_offset);
          end
          if (next_line > page_end_line) begin
            error_page <= 1'b1;
            state <= HALT;
          end else if (flush) begin
            state <= RUN_ACTIVE;
          end else if (first_valid && first_below) begin
            error_beyond <= 1'b1;
            state <= HALT;
          end else if (first_valid && !first_in_run) begin
            if (run_end_offset == {1'b0, page_rows}) begin
              if (next_line != page_end_line) begin
                error_page <= 1'b1;
                state <= HALT;
              end else begin
                page_line <= page_end_line[ADDR_W-1:0];
                page_first <= page_end[ROW_W-1:0];
                state <= PAGE_WAIT;
              end
            end else begin
              run_line <= next_line[ADDR_W-1:0];
              data_start <= next_line[ADDR_W-1:0] + 1'b1;
              recount <= 1'b1;
              run_start <= run_end_offset;
              run_base_row <= run_end[ROW_W-1:0];
              state <= RUN_WAIT;
            end
          end
        end

        default: begin
          state <= HALT;
        end
      endcase
    end
  end

  assign fetch_enable = active && !drain && state != HALT;
  assign cursor_enable = active && !drain && !flush && state == RUN_ACTIVE && next_line <= page_end_line;

endmodule
