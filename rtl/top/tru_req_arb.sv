// Memory request arbiter in the middle of the north strip
//
// Each active column streams its lines 0 to length-1 from its base address in runs of up to 16 lines that
// stop at every multiple of 16 in tag. A column asks for its next run once that many page-buffer lines are
// free. Run size, eligibility and the state after the next run are register stages behind the state, which
// keeps the 32-bit compares and adders out of the grant. One request a cycle goes into the output register,
// which feeds the skid buffer in the south strip, and only while the skid's free count covers the request
// already in flight.
module tru_req_arb
  import tru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          start,
  input  logic                          open,
  input  logic [LANES-1:0]              active,
  input  logic [LANES-1:0][ADDR_W-1:0]  base,
  input  logic [LANES-1:0][ADDR_W-1:0]  length,

  input  logic [LANES-1:0]              line_freed,
  input  logic [1:0]                    skid_free,

  output logic                          req_valid,
  output logic [2:0]                    req_col,
  output logic [ADDR_W-1:0]             req_addr,
  output logic [3:0]                    req_lines,
  output logic [TAG_W-1:0]              req_tag,

  output logic                          lines_idle
);

  localparam int RUN_W = $clog2(RUN_LINES + 1);
  localparam int HELD_W = $clog2(LINES + 1);
  localparam int TAG_RUN_W = $clog2(RUN_LINES);

  // line releases from the lane taps
  logic [LANES-1:0] freed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_q <= '0;
    end else begin
      freed_q <= line_freed;
    end
  end

  // per-column stream state
  logic [LANES-1:0][ADDR_W-1:0] next_addr;
  logic [LANES-1:0][ADDR_W-1:0] lines_left;
  logic [LANES-1:0][TAG_W-1:0]  next_tag;
  logic [LANES-1:0][HELD_W-1:0] lines_held;

  // run size, then eligibility, each a register stage
  logic [LANES-1:0][RUN_W-1:0]  run;
  logic [LANES-1:0][RUN_W-1:0]  run_q;
  logic [LANES-1:0][3:0]        lines_code_q;
  logic [LANES-1:0]             left_q;
  logic [LANES-1:0]             fits;
  logic [LANES-1:0]             eligible_q;
  logic [LANES-1:0]             granted_q;
  logic [LANES-1:0]             grant;

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      run[c] = RUN_W'(RUN_LINES) - RUN_W'(next_tag[c][TAG_RUN_W-1:0]);
      if (lines_left[c] < ADDR_W'(run[c])) begin
        run[c] = RUN_W'(lines_left[c]);
      end
      fits[c] = HELD_W'(lines_held[c]) + HELD_W'(run_q[c]) <= HELD_W'(LINES);
    end
  end

  always_ff @(posedge clk) begin
    run_q <= run;
    for (int c = 0; c < LANES; c++) begin
      lines_code_q[c] <= 4'(run[c] - 1'b1);
    end
  end

  // The run registers lag the state by a cycle, so a column sits out the two cycles after its grant.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      left_q <= '0;
      eligible_q <= '0;
    end else begin
      for (int c = 0; c < LANES; c++) begin
        left_q[c] <= lines_left[c] != '0;
      end
      eligible_q <= active & left_q & fits & ~grant & ~granted_q;
    end
  end

  // round-robin grant
  logic [LANES-1:0] request;
  logic [LANES-1:0] request_above;
  logic [LANES-1:0] above_last;
  logic             space;
  logic [2:0]       grant_col;

  assign space = {1'b0, skid_free} >= 3'd1 + 3'(req_valid);
  assign request = (open && space) ? eligible_q : '0;
  assign request_above = request & above_last;

  always_comb begin
    if (request_above != '0) begin
      grant = request_above & ~(request_above - 1'b1);
    end else begin
      grant = request & ~(request - 1'b1);
    end
  end

  always_comb begin
    grant_col = '0;
    for (int c = 0; c < LANES; c++) begin
      if (grant[c]) begin
        grant_col = grant_col | 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q <= '0;
      above_last <= '0;
    end else begin
      granted_q <= grant;
      if (grant != '0) begin
        above_last <= ~((grant << 1) - 1'b1);
      end
    end
  end

  // lines held, both outcomes ahead of the grant
  logic [LANES-1:0][HELD_W-1:0] held_less_freed;
  logic [LANES-1:0][HELD_W-1:0] held_after_grant;

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      held_less_freed[c] = lines_held[c] - HELD_W'(freed_q[c] && lines_held[c] != '0);
      held_after_grant[c] = held_less_freed[c] + HELD_W'(run_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_held <= '0;
    end else begin
      for (int c = 0; c < LANES; c++) begin
        lines_held[c] <= grant[c] ? held_after_grant[c] : held_less_freed[c];
      end
    end
  end

  // Stream state after the next run, registered. A column is never granted in the two cycles after its
  // grant, so these are up to date again by the time it can win.
  logic [LANES-1:0][ADDR_W-1:0] left_after;
  logic [LANES-1:0][TAG_W-1:0]  tag_after;
  logic [LANES-1:0][ADDR_W-1:0] addr_after;

  always_ff @(posedge clk) begin
    for (int c = 0; c < LANES; c++) begin
      left_after[c] <= lines_left[c] - ADDR_W'(run_q[c]);
      tag_after[c] <= next_tag[c] + TAG_W'(run_q[c]);
      addr_after[c] <= next_addr[c] + ADDR_W'(run_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_left <= '0;
      next_tag <= '0;
    end else if (start) begin
      lines_left <= length;
      next_tag <= '0;
    end else begin
      for (int c = 0; c < LANES; c++) begin
        if (grant[c]) begin
          lines_left[c] <= left_after[c];
          next_tag[c] <= tag_after[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_addr <= base;
    end else begin
      for (int c = 0; c < LANES; c++) begin
        if (grant[c]) begin
          next_addr[c] <= addr_after[c];
        end
      end
    end
  end

  // output register toward the south strip
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    req_col <= grant_col;
    req_addr <= '0;
    req_lines <= '0;
    req_tag <= '0;
    for (int c = 0; c < LANES; c++) begin
      if (grant[c]) begin
        req_addr <= next_addr[c];
        req_lines <= lines_code_q[c];
        req_tag <= next_tag[c];
      end
    end
  end

  // nothing requested is still unreleased
  always_ff @(posedge clk) begin
    if (rst) begin
      lines_idle <= 1'b0;
    end else begin
      lines_idle <= lines_held == '0 && !req_valid && grant == '0;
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
      // A release with nothing held comes from a stray return, which the return check flags as TAG. The
      // lane still releases that line, and the count stays at 0.
      for (int c = 0; c < LANES; c++) begin
        assert (lines_held[c] <= HELD_W'(LINES))
          else $error("tru_req_arb: column %0d holds %0d lines", c, lines_held[c]);
      end
    end
  end

endmodule
