// Row-ID admission at the west end: port register, checks, slot assignment and the batch sent to lane 0
//
// rid_ready is registered, so it is computed as if every cycle with rid_ready high brings a batch: it needs
// a staging credit in every lane and room for a full batch in the window beyond the ones already in flight.
// A batch is checked in the port register and, if good, gets the next slots and goes to lane 0 from the
// output register. Window room is counted in reserved slots, which come back a fixed delay after each
// retire decision.
module tru_admit
  import tru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // row-ID port
  input  logic                          rid_valid,
  output logic                          rid_ready,
  input  logic [COUNT_W-1:0]            rid_count,
  input  logic [BATCH*ROW_W-1:0]        rid_row,

  // control
  input  logic                          start,
  input  logic                          open,
  input  logic                          error_any,
  input  logic [LANES-1:0]              lane_credit,
  input  logic                          slot_retired,

  // batch to lane 0
  output logic                          sent_valid,
  output logic [SLOT_W-1:0]             sent_slot,
  output logic [COUNT_W-1:0]            sent_count,
  output logic [BATCH*ROW_W-1:0]        sent_row,

  output logic                          count_error,
  output logic                          order_error
);

  localparam int CREDITS = 4;
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int ROOM_W = SLOT_W + 1;
  localparam int FULL_BATCH = BATCH;

  // A retired slot is counted free 3 cycles after its decision. The window also keeps one batch short of
  // 512, because a lane with all 512 slots written cannot tell its window full from empty.
  localparam int REUSE_MARGIN = 3;
  localparam int WINDOW = SLOTS - REUSE_MARGIN - FULL_BATCH;

  // Inputs from the middle of the strip, and the credits from the lanes through one more stage, because
  // the east lanes are most of the die away.
  logic                 start_q;
  logic                 start_qq;
  logic                 open_q;
  logic                 open_qq;
  logic                 error_q;
  logic                 error_qq;
  logic [LANES-1:0]     credit_far;
  logic [LANES-1:0]     credit_q;
  logic                 retired_q;
  logic                 retired_qq;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      start_qq <= 1'b0;
      open_q <= 1'b0;
      open_qq <= 1'b0;
      error_q <= 1'b0;
      error_qq <= 1'b0;
      credit_far <= '0;
      credit_q <= '0;
      retired_q <= 1'b0;
      retired_qq <= 1'b0;
    end else begin
      start_q <= start;
      start_qq <= start_q;
      open_q <= open;
      open_qq <= open_q;
      error_q <= error_any;
      error_qq <= error_q;
      credit_far <= lane_credit;
      credit_q <= credit_far;
      retired_q <= slot_retired;
      retired_qq <= retired_q;
    end
  end

  // port register
  logic                   port_valid;
  logic [COUNT_W-1:0]     port_count;
  logic [ROW_W-1:0]       port_row [BATCH];

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rid_valid && rid_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_count <= rid_count;
    for (int i = 0; i < BATCH; i++) begin
      port_row[i] <= rid_row[i*ROW_W +: ROW_W];
    end
  end

  // checks
  logic             count_ok;
  logic             rows_ordered;
  logic [ROW_W-1:0] last_row;
  logic [ROW_W-1:0] batch_last;
  logic             blocked;
  logic             counted;
  logic             accept;

  assign count_ok = port_count != '0 && port_count <= COUNT_W'(BATCH);

  always_comb begin
    rows_ordered = port_row[0] >= last_row;
    for (int i = 1; i < BATCH; i++) begin
      if (COUNT_W'(i) < port_count && port_row[i] < port_row[i-1]) begin
        rows_ordered = 1'b0;
      end
    end
  end

  always_comb begin
    batch_last = port_row[0];
    for (int i = 1; i < BATCH; i++) begin
      if (COUNT_W'(i) < port_count) begin
        batch_last = port_row[i];
      end
    end
  end

  // The tail does not wait for the order check: a batch out of order sets an error, and no batch is sent
  // after it.
  assign counted = port_valid && count_ok && !blocked && !error_qq;
  assign accept = counted && rows_ordered;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocked <= 1'b0;
      count_error <= 1'b0;
      order_error <= 1'b0;
      last_row <= '0;
    end else begin
      count_error <= port_valid && !count_ok && !blocked;
      order_error <= port_valid && count_ok && !rows_ordered && !blocked;
      if (port_valid && !(count_ok && rows_ordered)) begin
        blocked <= 1'b1;
      end
      if (start_qq) begin
        last_row <= '0;
      end else if (port_valid && count_ok) begin
        last_row <= batch_last;
      end
    end
  end

  // slot assignment and the register that drives lane 0
  logic [SLOT_W-1:0] tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= accept;
      if (start_qq) begin
        tail <= '0;
      end else if (counted) begin
        tail <= tail + SLOT_W'(port_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    sent_slot <= tail;
    sent_count <= port_count;
    for (int i = 0; i < BATCH; i++) begin
      sent_row[i*ROW_W +: ROW_W] <= port_row[i];
    end
  end

  // staging credits, taken when a batch enters the port register
  logic [LANES-1:0][CREDIT_W-1:0] credits;
  logic [LANES-1:0][CREDIT_W-1:0] credits_next;
  logic                           credits_ok;

  always_comb begin
    credits_ok = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      credits_next[i] = credits[i] + CREDIT_W'(credit_q[i]) - CREDIT_W'(port_valid);
      if (credits_next[i] < CREDIT_W'(1) + CREDIT_W'(rid_ready)) begin
        credits_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= {LANES{CREDIT_W'(CREDITS)}};
    end else begin
      credits <= credits_next;
    end
  end

  // window room in reserved slots
  logic [ROOM_W-1:0] reserved;
  logic [ROOM_W-1:0] reserved_next;
  logic [ROOM_W-1:0] reserve;
  logic              room_ok;

  assign reserve = (port_valid && count_ok) ? ROOM_W'(port_count) : '0;
  assign reserved_next = reserved + reserve - ROOM_W'(retired_qq);
  assign room_ok = rid_ready ? reserved_next <= ROOM_W'(WINDOW - 2 * FULL_BATCH)
                             : reserved_next <= ROOM_W'(WINDOW - FULL_BATCH);

  always_ff @(posedge clk) begin
    if (rst || start_qq) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rid_ready <= 1'b0;
    end else begin
      rid_ready <= open_qq && !blocked && !error_qq && !start_qq && credits_ok && room_ok;
    end
  end

  // invariants
  // The checks wait until a reset has loaded this key, because a random start state holds garbage until the
  // reset pipeline reaches the unit, and matches the key only once in 65536 starts.
  localparam logic [15:0] RESET_KEY = 16'hA5C3;

  logic [15:0] reset_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_key <= RESET_KEY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_key == RESET_KEY) begin
      for (int i = 0; i < LANES; i++) begin
        assert (credits[i] <= CREDIT_W'(CREDITS))
          else $error("tru_admit: lane %0d credits %0d above %0d", i, credits[i], CREDITS);
        assert (!(port_valid && credits[i] == '0))
          else $error("tru_admit: batch admitted without a credit of lane %0d", i);
      end
      assert (reserved <= ROOM_W'(WINDOW))
        else $error("tru_admit: %0d slots reserved", reserved);
    end
  end

endmodule
