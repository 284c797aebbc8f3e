// Completion pointers and the retire decision in the middle of the north strip
//
// Each column keeps the number of slots it has completed and that are not yet retired, and one more counter
// does the same for slots admitted, so the head never passes the last admitted row. The head retires when
// every active column and the admitted counter are nonzero and the output FIFO has a free entry. The
// nonzero flags are kept as registers and their next value is chosen by the retire decision at the end of
// the cycle, which keeps the adders out of the decision loop.
module tru_retire_ctl
  import tru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          start,
  input  logic [LANES-1:0]              active,

  input  logic [LANES-1:0][COUNT_W-1:0] done_count,
  input  logic                          sent_valid,
  input  logic [COUNT_W-1:0]            sent_count,
  input  logic                          entry_freed,

  output logic                          ret_valid,
  output logic [SLOT_W-1:0]             ret_slot
);

  // output FIFO depth: tuple register and 8 entries behind it
  localparam int FIFO_ENTRIES = 9;
  localparam int ENTRY_W = $clog2(FIFO_ENTRIES + 1);
  localparam int COUNTERS = LANES + 1;
  localparam int COUNTER_W = SLOT_W + 1;

  // input registers
  logic [LANES-1:0][COUNT_W-1:0] done_q;
  logic                          sent_valid_q;
  logic [COUNT_W-1:0]            sent_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= '0;
      sent_valid_q <= 1'b0;
    end else begin
      done_q <= done_count;
      sent_valid_q <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    sent_count_q <= sent_count;
  end

  // The column mask is copied here because the decision loop is too short for a wire from the control
  // unit. It only changes with START, and no slot can be admitted in the cycle after.
  logic [COUNTERS-1:0] counted;

  always_ff @(posedge clk) begin
    counted <= {1'b1, active};
  end

  // completed and not retired, per column, and admitted and not retired
  logic [COUNTERS-1:0][COUNTER_W-1:0] pending;
  logic [COUNTERS-1:0]                pending_nonzero;
  logic [COUNTERS-1:0][COUNTER_W-1:0] added;
  logic [COUNTERS-1:0][COUNTER_W-1:0] sum;
  logic [COUNTERS-1:0][COUNTER_W-1:0] sum_less_one;
  logic [COUNTERS-1:0]                must_wait;

  logic [ENTRY_W-1:0] free_entries;
  logic               free_nonzero;
  logic [ENTRY_W-1:0] entries_sum;
  logic [ENTRY_W-1:0] entries_sum_less_one;

  logic               retire;
  logic [SLOT_W-1:0]  head;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      added[k] = COUNTER_W'(done_q[k]);
    end
    added[LANES] = sent_valid_q ? COUNTER_W'(sent_count_q) : '0;

    for (int k = 0; k < COUNTERS; k++) begin
      sum[k] = pending[k] + added[k];
      sum_less_one[k] = pending[k] + added[k] - 1'b1;
    end

    must_wait = counted & ~pending_nonzero;
    retire = must_wait == '0 && free_nonzero;

    entries_sum = free_entries + ENTRY_W'(entry_freed);
    entries_sum_less_one = free_entries + ENTRY_W'(entry_freed) - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pending <= '0;
      pending_nonzero <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (retire && counted[k]) begin
          pending[k] <= sum_less_one[k];
          pending_nonzero[k] <= sum[k] > COUNTER_W'(1);
        end else begin
          pending[k] <= sum[k];
          pending_nonzero[k] <= sum[k] != '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_entries <= ENTRY_W'(FIFO_ENTRIES);
      free_nonzero <= 1'b1;
    end else if (retire) begin
      free_entries <= entries_sum_less_one;
      free_nonzero <= entries_sum > ENTRY_W'(1);
    end else begin
      free_entries <= entries_sum;
      free_nonzero <= entries_sum != '0;
    end
  end

  // decision register
  always_ff @(posedge clk) begin
    if (rst || start) begin
      head <= '0;
    end else if (retire) begin
      head <= head + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    ret_slot <= head;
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
      assert (free_entries <= ENTRY_W'(FIFO_ENTRIES))
        else $error("tru_retire_ctl: %0d free FIFO entries", free_entries);
      assert (pending[LANES] <= COUNTER_W'(SLOTS))
        else $error("tru_retire_ctl: %0d slots admitted and not retired", pending[LANES]);
    end
  end

endmodule
