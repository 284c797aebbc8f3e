// Core control: commands, stream state, errors, counters and the status snapshot
//
// A command from the APB side is taken once on the synchronized request and acknowledged whatever its
// outcome. START copies the configuration and pulses cfg_start, STOP closes admission and waits until every
// admitted row has left the tuple port, then drains the page buffers until no line is outstanding and the
// last credit pulse has left the south strip. Errors are sticky until a core reset and stop admission and
// requests. The status snapshot is loaded only when the APB side asks for it, so it holds still while that
// side copies it.
module tru_core_ctl
  import tru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // command from the APB side
  input  logic                          cmd_req,
  output logic                          cmd_ack,
  input  logic                          cmd_start,
  input  logic                          cmd_stop,
  input  logic                          cmd_enable,
  input  logic [LANES-1:0]              cmd_mask,
  input  logic [LANES-1:0][ADDR_W-1:0]  cmd_base,
  input  logic [LANES-1:0][ADDR_W-1:0]  cmd_length,
  input  logic [LANES-1:0][ROW_W-1:0]   cmd_first_row,
  input  logic [LANES-1:0][1:0]         cmd_width,

  // status to the APB side
  input  logic                          sts_req,
  output logic                          sts_ack,
  output logic [2:0]                    snap_state,
  output logic [13:0]                   snap_error,
  output logic [31:0]                   snap_tuples,
  output logic [31:0]                   snap_batches,

  // events from the units
  input  logic [LANES-1:0][LANE_ERR_W-1:0] lane_error,
  input  logic [LANES-1:0]              tag_error,
  input  logic                          count_error,
  input  logic                          order_error,
  input  logic                          sent_valid,
  input  logic [COUNT_W-1:0]            sent_count,
  input  logic                          tuple_accept,
  input  logic                          lines_idle,
  input  logic                          credits_idle,

  // configuration copy
  output logic                          cfg_start,
  output logic                          cfg_drain,
  output logic [LANES-1:0]              cfg_active,
  output logic [LANES-1:0][ADDR_W-1:0]  cfg_base,
  output logic [LANES-1:0][ADDR_W-1:0]  cfg_length,
  output logic [LANES-1:0][ROW_W-1:0]   cfg_first_row,
  output logic [LANES-1:0][1:0]         cfg_width,

  // unit enables
  output logic                          admit_open,
  output logic                          request_open,
  output logic                          error_any
);

  typedef enum logic [1:0] {
    IDLE,
    RUNNING,
    STOP_EMIT,
    STOP_DRAIN
  } state_t;

  // Counts must settle before the stop checks are trusted: admission closes about 5 cycles after STOP and
  // its row counts need another 3 to get here.
  localparam int SETTLE_CYCLES = 15;
  localparam int PENDING_W = SLOT_W + 2;

  state_t state;

  // command handshake
  logic cmd_req_sync;
  logic cmd_armed;
  logic cmd_take;
  logic take_start;
  logic take_stop;

  tru_sync u_cmd_req_sync (
    .clk      (clk),
    .async_in (cmd_req),
    .sync_out (cmd_req_sync)
  );

  // After a core reset a request must be seen low once before it counts, so a command that was pending
  // across the reset is never taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_armed <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      if (!cmd_req_sync) begin
        cmd_armed <= 1'b1;
        cmd_ack <= 1'b0;
      end else if (cmd_armed) begin
        cmd_ack <= 1'b1;
      end
    end
  end

  assign cmd_take = cmd_req_sync && cmd_armed && !cmd_ack;
  assign take_start = cmd_take && cmd_start && cmd_enable && state == IDLE && !error_any;
  assign take_stop = cmd_take && cmd_stop && state == RUNNING;

  // input registers
  logic [LANES-1:0][LANE_ERR_W-1:0] lane_error_q;
  logic [LANES-1:0]                 tag_error_q;
  logic                             count_error_q;
  logic                             order_error_q;
  logic                             sent_valid_q;
  logic [COUNT_W-1:0]               sent_count_q;
  logic                             tuple_accept_q;
  logic                             lines_idle_q;
  logic                             credits_idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_error_q <= '0;
      tag_error_q <= '0;
      count_error_q <= 1'b0;
      order_error_q <= 1'b0;
      sent_valid_q <= 1'b0;
      tuple_accept_q <= 1'b0;
      lines_idle_q <= 1'b0;
      credits_idle_q <= 1'b0;
    end else begin
      lane_error_q <= lane_error;
      tag_error_q <= tag_error;
      count_error_q <= count_error;
      order_error_q <= order_error;
      sent_valid_q <= sent_valid;
      tuple_accept_q <= tuple_accept;
      lines_idle_q <= lines_idle;
      credits_idle_q <= credits_idle;
    end
  end

  always_ff @(posedge clk) begin
    sent_count_q <= sent_count;
  end

  // sticky errors
  logic [5:0]       error_bits;
  logic [LANES-1:0] error_columns;
  logic [5:0]       error_new;
  logic [LANES-1:0] column_new;

  always_comb begin
    error_new = '0;
    for (int c = 0; c < LANES; c++) begin
      error_new[0] = error_new[0] || lane_error_q[c][ERR_PAGE];
      error_new[1] = error_new[1] || lane_error_q[c][ERR_RUN];
      error_new[2] = error_new[2] || lane_error_q[c][ERR_BEYOND];
      error_new[3] = error_new[3] || lane_error_q[c][ERR_TAG] || tag_error_q[c];
      column_new[c] = |lane_error_q[c] || tag_error_q[c];
    end
    error_new[4] = order_error_q;
    error_new[5] = count_error_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
      error_columns <= '0;
      error_any <= 1'b0;
    end else begin
      error_bits <= error_bits | error_new;
      error_columns <= error_columns | column_new;
      error_any <= |(error_bits | error_new);
    end
  end

  // rows admitted and not yet accepted at the tuple port
  logic [PENDING_W-1:0] pending_rows;
  logic [PENDING_W-1:0] rows_in;

  assign rows_in = sent_valid_q ? PENDING_W'(sent_count_q) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_rows <= '0;
    end else begin
      pending_rows <= pending_rows + rows_in - PENDING_W'(tuple_accept_q);
    end
  end

  // stream state
  logic [3:0] settle_count;
  logic       settled;

  assign settled = settle_count == 4'(SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      settle_count <= '0;
    end else begin
      if (settle_count != 4'(SETTLE_CYCLES)) begin
        settle_count <= settle_count + 1'b1;
      end

      case (state)
        IDLE: begin
          if (take_start) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (take_stop) begin
            state <= STOP_EMIT;
            settle_count <= '0;
          end
        end
        STOP_EMIT: begin
          if (settled && pending_rows == '0) begin
            state <= STOP_DRAIN;
            settle_count <= '0;
          end
        end
        STOP_DRAIN: begin
          if (settled && lines_idle_q && credits_idle_q) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // configuration copy, static while a stream runs
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_active <= '0;
    end else if (take_start) begin
      cfg_active <= cmd_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      cfg_base <= cmd_base;
      cfg_length <= cmd_length;
      cfg_first_row <= cmd_first_row;
      cfg_width <= cmd_width;
    end
  end

  // lane and unit controls
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_start <= 1'b0;
      cfg_drain <= 1'b0;
      admit_open <= 1'b0;
      request_open <= 1'b0;
    end else begin
      cfg_start <= take_start;
      cfg_drain <= state == STOP_DRAIN || error_any;
      admit_open <= state == RUNNING && !take_stop && !error_any;
      request_open <= (state == RUNNING || state == STOP_EMIT) && !error_any;
    end
  end

  // counters
  // Each counter counts byte by byte. A flag per byte is set while that byte reads all ones, so the carry
  // into a byte is an AND of registered flags, because a 32-bit carry chain from the count enable missed
  // setup at SS in the layout.
  logic [31:0] tuples;
  logic [31:0] batches;
  logic [2:0]  tuples_full;
  logic [2:0]  batches_full;
  logic [3:0]  tuples_carry;
  logic [3:0]  batches_carry;

  always_comb begin
    tuples_carry[0] = tuple_accept_q;
    batches_carry[0] = sent_valid_q;
    for (int b = 1; b < 4; b++) begin
      tuples_carry[b] = tuples_carry[b-1] && tuples_full[b-1];
      batches_carry[b] = batches_carry[b-1] && batches_full[b-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || take_start) begin
      tuples <= '0;
      batches <= '0;
      tuples_full <= '0;
      batches_full <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (tuples_carry[b]) tuples[8*b +: 8] <= tuples[8*b +: 8] + 8'd1;
        if (batches_carry[b]) batches[8*b +: 8] <= batches[8*b +: 8] + 8'd1;
      end

      for (int b = 0; b < 3; b++) begin
        if (tuples_carry[b]) tuples_full[b] <= tuples[8*b +: 8] == 8'hfe;
        if (batches_carry[b]) batches_full[b] <= batches[8*b +: 8] == 8'hfe;
      end
    end
  end

  // status snapshot for the APB side
  logic sts_req_sync;

  tru_sync u_sts_req_sync (
    .clk      (clk),
    .async_in (sts_req),
    .sync_out (sts_req_sync)
  );

  // The acknowledge only follows the request and has no reset, so a core reset never cuts a copy short.
  always_ff @(posedge clk) begin
    sts_ack <= sts_req_sync;
  end

  always_ff @(posedge clk) begin
    if (sts_req_sync && !sts_ack) begin
      snap_state <= {state == IDLE, state == STOP_EMIT || state == STOP_DRAIN, state == RUNNING};
      snap_error <= {error_columns, error_bits};
      snap_tuples <= tuples;
      snap_batches <= batches;
    end
  end

endmodule
