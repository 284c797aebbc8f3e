// Row-ID prefetch buffer of one lane.
// Entry e holds the row ID of the one slot s in [head, head + ENTRIES) with s mod ENTRIES = e, so
// its bank is e mod 8. Each bank that the retire read leaves free fetches the empty entry nearest
// the head, out of order, from slots whose row IDs are already written. An arriving row ID is
// compared at full width against the page and run bounds (the ends one bit wider than a row ID) and
// kept with its 16-bit offset in the run, and the buffer is flushed whenever the bounds change. Each
// entry also flags whether its row lies in the same line as the row before it or in the line after,
// and keeps its 64-bit word in the line, for the cursor's line window.
module tru_lane_prefetch
  import tru_pkg::*;
#(
  parameter int ENTRIES = 32
)
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         start,
  input  logic                         flush,
  input  logic                         enable,

  input  logic [SLOT_W-1:0]            head,
  input  logic [SLOT_W-1:0]            written_slot,
  input  logic [ENTRIES-1:0]           consume,

  input  logic [7:0]                   retire_busy,
  output logic [7:0]                   fetch_read,
  output logic [7:0][SLOT_W-4:0]       fetch_addr,
  input  logic [7:0][VALUE_W-1:0]      bank_data,

  input  logic [ROW_W-1:0]             page_first,
  input  logic [ROW_W:0]               page_end,
  input  logic [ROW_W:0]               run_end,
  input  logic [ROW_W:0]               queue_end,
  input  logic [15:0]                  run_base,
  input  logic [15:0]                  line_mask,
  input  logic [16:0]                  queue_limit,
  input  logic                         repeat_run,
  input  logic [1:0]                   width_code,

  output logic [ENTRIES-1:0]           entry_valid,
  output logic [ENTRIES-1:0]           entry_go,
  output logic [ENTRIES-1:0]           entry_chain,
  output logic [ENTRIES-1:0]           entry_step,
  output logic [ENTRIES-1:0]           entry_settled,
  output logic [ENTRIES-1:0][2:0]      entry_word,
  output logic [ENTRIES-1:0]           entry_in_run,
  output logic [ENTRIES-1:0]           entry_below,
  output logic [ENTRIES-1:0]           entry_beyond,
  output logic [ENTRIES-1:0][15:0]     entry_offset
);

  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int PER_BANK = ENTRIES / 8;

  logic [ENTRIES-1:0] entry_line_ok;
  logic [ENTRIES-1:0] entry_same_line;
  logic [ENTRIES-1:0] entry_next_line;

  // Choosing the entry takes most of a cycle, so the choice is registered and the read goes out
  // a cycle later. A read that then meets the retire read on its bank waits for the next cycle
  // rather than being chosen again, because it is usually the one nearest the head.
  logic [7:0]         chosen_valid;
  logic [INDEX_W-1:0] chosen_entry [8];
  logic [SLOT_W-4:0]  chosen_addr [8];
  logic [7:0]         arrive_valid;
  logic [INDEX_W-1:0] arrive_entry [8];

  // fill choice per bank
  logic [SLOT_W-1:0]  written_count;
  logic [7:0]         fill_found;
  logic [INDEX_W-1:0] fill_entry [8];
  logic [INDEX_W-1:0] fill_position [8];
  logic [ENTRIES-1:0] busy;

  assign written_count = written_slot - head;

  always_comb begin
    busy = entry_valid;
    for (int bank = 0; bank < 8; bank++) begin
      if (chosen_valid[bank]) begin
        busy[chosen_entry[bank]] = 1'b1;
      end
      if (arrive_valid[bank]) begin
        busy[arrive_entry[bank]] = 1'b1;
      end
    end
  end

  // The slot of entry e shares its low bits with e, and its high bits are those of the head, one
  // more where e lies below the head in the ring.
  logic [INDEX_W-1:0] position [ENTRIES];
  logic [ENTRIES-1:0] fillable;
  logic [SLOT_W-4:0]  entry_addr [ENTRIES];
  logic [SLOT_W-INDEX_W-1:0] head_high;

  assign head_high = head[SLOT_W-1:INDEX_W];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [INDEX_W-1:0] index;
      index = INDEX_W'(entry);
      position[entry] = index - head[INDEX_W-1:0];
      fillable[entry] = !busy[entry] && SLOT_W'(position[entry]) < written_count;
      entry_addr[entry] = {head_high + (SLOT_W-INDEX_W)'(index < head[INDEX_W-1:0]), index[INDEX_W-1:3]};
    end

    for (int bank = 0; bank < 8; bank++) begin
      fill_found[bank] = 1'b0;
      fill_entry[bank] = INDEX_W'(bank);
      fill_position[bank] = '0;
      for (int index = 0; index < PER_BANK; index++) begin
        if (fillable[bank + 8 * index] && (!fill_found[bank] || position[bank + 8 * index] < fill_position[bank])) begin
          fill_found[bank] = 1'b1;
          fill_entry[bank] = INDEX_W'(bank + 8 * index);
          fill_position[bank] = position[bank + 8 * index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || flush) begin
      chosen_valid <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (!(chosen_valid[bank] && retire_busy[bank])) begin
          chosen_valid[bank] <= enable && fill_found[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!(chosen_valid[bank] && retire_busy[bank])) begin
        chosen_entry[bank] <= fill_entry[bank];
        chosen_addr[bank] <= entry_addr[fill_entry[bank]];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      fetch_read[bank] = chosen_valid[bank] && enable && !flush && !retire_busy[bank];
      fetch_addr[bank] = chosen_addr[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= fetch_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      arrive_entry[bank] <= chosen_entry[bank];
    end
  end

  // full-width compares of the arriving row IDs
  logic [7:0]        bank_below;
  logic [7:0]        bank_beyond;
  logic [7:0]        bank_in_run;
  logic [7:0]        bank_line_ok;
  logic [7:0][15:0]  bank_offset;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_below[bank] = bank_data[bank][ROW_W-1:0] < page_first;
      bank_beyond[bank] = {1'b0, bank_data[bank][ROW_W-1:0]} >= page_end;
      bank_in_run[bank] = !bank_below[bank] && {1'b0, bank_data[bank][ROW_W-1:0]} < run_end;
      bank_line_ok[bank] = repeat_run || {1'b0, bank_data[bank][ROW_W-1:0]} < queue_end;
      bank_offset[bank] = bank_data[bank][15:0] - run_base;
    end
  end

  // entry update
  logic [ENTRIES-1:0]       arrive;
  logic [ENTRIES-1:0][15:0] offset_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      arrive[entry] = arrive_valid[entry % 8] && arrive_entry[entry % 8] == INDEX_W'(entry) && !flush;
      offset_next[entry] = arrive[entry] ? bank_offset[entry % 8] : entry_offset[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || flush) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~consume) | arrive;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_offset[entry] <= offset_next[entry];
      if (arrive[entry]) begin
        entry_below[entry] <= bank_below[entry % 8];
        entry_beyond[entry] <= bank_beyond[entry % 8];
        entry_in_run[entry] <= bank_in_run[entry % 8];
        entry_line_ok[entry] <= bank_line_ok[entry % 8];
      end else begin
        entry_line_ok[entry] <= entry_line_ok[entry] || repeat_run || {1'b0, entry_offset[entry]} < queue_limit;
      end
      entry_same_line[entry] <= ((offset_next[entry] ^ offset_next[(entry + ENTRIES - 1) % ENTRIES]) & line_mask) == 16'd0;
    end
  end

  // The next-line flag and the word are taken from the registered offsets, because the same-line
  // compare already fills the cycle after the bank read. Both are a cycle late, so they count only
  // for entries that were valid in the cycle before (entry_settled). The next-line flag is also
  // cleared while the entry before is arriving, because that entry's old offset belongs to another
  // slot, or to another run after a flush. Rows the cursor may take lie within the eight lines the
  // queue holds, so four low bits of the line number are enough.
  logic [ENTRIES-1:0][3:0] line_low;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      line_low[entry] = 4'(entry_offset[entry] >> (3'd6 - 3'(width_code)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || flush) begin
      entry_settled <= '0;
    end else begin
      entry_settled <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_next_line[entry] <= !repeat_run && !arrive[(entry + ENTRIES - 1) % ENTRIES] &&
                                line_low[entry] == line_low[(entry + ENTRIES - 1) % ENTRIES] + 4'd1;
      entry_word[entry] <= 3'(entry_offset[entry][5:0] >> (2'd3 - width_code));
    end
  end

  assign entry_go = entry_valid & entry_in_run & entry_line_ok;
  assign entry_chain = entry_go & entry_same_line;
  assign entry_step = entry_go & entry_settled & entry_next_line;

endmodule
