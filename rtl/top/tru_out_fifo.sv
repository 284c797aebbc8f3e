// Output FIFO and tuple register at the east end
//
// The tuple register is the head of a 9-entry FIFO: it drives the port and 8 entries queue behind it.
// tup_ready goes straight into the load enable of the tuple register, so a tuple can leave every cycle
// while tup_valid, tup_data and tup_slot hold until accepted. The retire decision counts free entries,
// and each accepted tuple is reported back with accepted.
module tru_out_fifo
  import tru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          in_valid,
  input  logic [SLOT_W-1:0]             in_slot,
  input  logic [LANES*VALUE_W-1:0]      in_data,

  output logic                          tup_valid,
  input  logic                          tup_ready,
  output logic [LANES*VALUE_W-1:0]      tup_data,
  output logic [SLOT_W-1:0]             tup_slot,

  output logic                          accepted
);

  localparam int ENTRIES = 8;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int COUNT_W_FIFO = $clog2(ENTRIES + 1);

  logic [LANES*VALUE_W-1:0] data_store [ENTRIES];
  logic [SLOT_W-1:0]        slot_store [ENTRIES];
  logic [POINTER_W-1:0]     read_pointer;
  logic [POINTER_W-1:0]     write_pointer;
  logic [COUNT_W_FIFO-1:0]  count;

  logic                    load;
  logic                    empty;
  logic [COUNT_W_FIFO-1:0] count_next;
  logic bypass;
  logic push;
  logic pop;

  assign load = !tup_valid || tup_ready;
  assign bypass = in_valid && empty && load;
  assign push = in_valid && !bypass;
  assign pop = load && !empty;
  assign count_next = count + COUNT_W_FIFO'(push) - COUNT_W_FIFO'(pop);

  // The entry at the write pointer is always free when a tuple arrives, so it is written even when the
  // tuple goes straight to the tuple register, which keeps tup_ready out of the store's write enables.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      data_store[write_pointer] <= in_data;
      slot_store[write_pointer] <= in_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
      tup_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      empty <= count_next == '0;
      if (load) begin
        tup_valid <= !empty || in_valid;
      end
      accepted <= tup_valid && tup_ready;
    end
  end

  // tuple register
  always_ff @(posedge clk) begin
    if (load) begin
      tup_data <= empty ? in_data : data_store[read_pointer];
      tup_slot <= empty ? in_slot : slot_store[read_pointer];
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
      assert (!(in_valid && count == COUNT_W_FIFO'(ENTRIES)))
        else $error("tru_out_fifo: tuple arrived with every entry full");
      assert (!(count != '0 && !tup_valid))
        else $error("tru_out_fifo: entries queued behind an empty tuple register");
    end
  end

endmodule
