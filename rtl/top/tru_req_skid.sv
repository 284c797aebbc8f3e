// Two-entry skid buffer of the memory request port in the south strip
module tru_req_skid
  import tru_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                in_valid,
  input  logic [2:0]          in_col,
  input  logic [ADDR_W-1:0]   in_addr,
  input  logic [3:0]          in_lines,
  input  logic [TAG_W-1:0]    in_tag,

  output logic                mreq_valid,
  input  logic                mreq_ready,
  output logic [2:0]          mreq_col,
  output logic [ADDR_W-1:0]   mreq_addr,
  output logic [3:0]          mreq_lines,
  output logic [TAG_W-1:0]    mreq_tag,

  output logic [1:0]          free_entries,
  output logic                sent_valid,
  output logic [2:0]          sent_col,
  output logic [3:0]          sent_lines
);

  localparam int ENTRY_W = 3 + ADDR_W + 4 + TAG_W;

  logic [ENTRY_W-1:0] incoming;
  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] second;
  logic               second_valid;
  logic               head_free;
  logic               head_valid_next;
  logic               second_valid_next;

  assign incoming = {in_col, in_addr, in_lines, in_tag};
  assign {mreq_col, mreq_addr, mreq_lines, mreq_tag} = head;

  // mreq_ready only steers these registers, and free_entries is registered, so the arbiter in the north
  // strip never sees mreq_ready in the cycle it arrives.
  assign head_free = !mreq_valid || mreq_ready;

  always_comb begin
    if (head_free) begin
      head_valid_next = second_valid || in_valid;
      second_valid_next = second_valid && in_valid;
    end else begin
      head_valid_next = 1'b1;
      second_valid_next = second_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mreq_valid <= 1'b0;
      second_valid <= 1'b0;
      free_entries <= 2'd2;
      sent_valid <= 1'b0;
    end else begin
      mreq_valid <= head_valid_next;
      second_valid <= second_valid_next;
      free_entries <= 2'd2 - 2'(head_valid_next) - 2'(second_valid_next);
      sent_valid <= mreq_valid && mreq_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= second_valid ? second : incoming;
    end
    if (head_free ? second_valid : !second_valid) begin
      second <= incoming;
    end
    sent_col <= mreq_col;
    sent_lines <= mreq_lines;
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
      assert (!(in_valid && !head_free && second_valid))
        else $error("tru_req_skid: request arrived with both entries full");
    end
  end

endmodule
