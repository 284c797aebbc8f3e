// Row-ID staging buffer of one lane.
// Every batch that passes the lane is held here, four batches at most, until its row IDs are in the
// window slice. The oldest batch writes its rows into the banks that the value writes leave free, and
// leaves with an admission credit once every row is written. The top admits a batch only while every
// lane has a free entry, so the buffer never overflows.
module tru_lane_stage
  import tru_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        start,
  input  logic                        active,

  input  logic                        batch_valid,
  input  logic [SLOT_W-1:0]           batch_slot,
  input  logic [COUNT_W-1:0]          batch_count,
  input  logic [BATCH*ROW_W-1:0]      batch_row,

  input  logic [7:0]                  value_busy,
  output logic [7:0]                  row_write,
  output logic [7:0][SLOT_W-4:0]      row_addr,
  output logic [7:0][ROW_W-1:0]       row_data,

  output logic [SLOT_W-1:0]           written_slot,
  output logic                        credit,
  output logic                        overflow
);

  localparam int ENTRIES = 4;

  // Rows are stored by bank, rotated as the batch arrives, so that the oldest batch drives each
  // bank through a 4:1 select only.
  logic [ENTRIES-1:0]            entry_valid;
  logic [SLOT_W-1:0]             entry_slot [ENTRIES];
  logic [SLOT_W-4:0]             entry_addr_next [ENTRIES];
  logic [7:0]                    entry_wrap [ENTRIES];
  logic [COUNT_W-1:0]            entry_count [ENTRIES];
  logic [7:0][ROW_W-1:0]         entry_row [ENTRIES];
  logic [7:0]                    entry_done [ENTRIES];
  logic [1:0]                    head;
  logic [1:0]                    tail;

  // batch rotated into bank order
  // Banks below the first slot's bank take the next bank address. The increment and the wrap flags
  // are stored with the batch to keep the carry off the path from the head into the bank write ports.
  logic [7:0][ROW_W-1:0] batch_bank_row;
  logic [7:0]            batch_bank_done;
  logic [7:0]            batch_wrap;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] row;
      row = 3'(bank) - batch_slot[2:0];
      batch_bank_row[bank] = batch_row[ROW_W*row +: ROW_W];
      batch_bank_done[bank] = COUNT_W'(row) >= batch_count;
      batch_wrap[bank] = 3'(bank) < batch_slot[2:0];
    end
  end

  // head batch
  logic              head_valid;
  logic [SLOT_W-1:0] head_slot;
  logic [7:0]        head_done;
  logic [7:0]        done_next;
  logic              head_pop;

  assign head_valid = entry_valid[head];
  assign head_slot = entry_slot[head];
  assign head_done = entry_done[head];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      row_write[bank] = head_valid && active && !value_busy[bank] && !head_done[bank];
      row_addr[bank] = entry_wrap[head][bank] ? entry_addr_next[head] : head_slot[SLOT_W-1:3];
      row_data[bank] = entry_row[head][bank];
    end
    done_next = head_done | row_write;
  end

  assign head_pop = head_valid && (!active || (&done_next));

  // The written slot follows a pop by one more cycle to keep the pop off the prefetch path. A late
  // written slot only holds the prefetch back.
  logic              pop_delayed;
  logic [SLOT_W-1:0] pop_slot;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      written_slot <= '0;
      credit <= 1'b0;
      pop_delayed <= 1'b0;
    end else begin
      credit <= head_pop;
      pop_delayed <= head_pop;
      if (pop_delayed) begin
        written_slot <= pop_slot;
      end
      if (head_pop) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (batch_valid) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pop_slot <= head_slot + SLOT_W'(entry_count[head]);
    if (head_valid) begin
      entry_done[head] <= done_next;
    end
    if (batch_valid) begin
      entry_slot[tail] <= batch_slot;
      entry_addr_next[tail] <= batch_slot[SLOT_W-1:3] + 1'b1;
      entry_wrap[tail] <= batch_wrap;
      entry_count[tail] <= batch_count;
      entry_row[tail] <= batch_bank_row;
      entry_done[tail] <= batch_bank_done;
    end
  end

  assign overflow = batch_valid && entry_valid[tail] && !(head_pop && head == tail);

endmodule
