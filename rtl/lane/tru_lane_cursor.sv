// Cursor of one lane.
// Each cycle the cursor takes the leading rows at the head of the prefetch buffer that lie in the
// current run, in a line already in the queue, and within one line width from the 64-bit word of
// the first of them, up to ROWS_PER_CYCLE. That window covers the rest of the first row's line and
// the start of the next, so a dense run goes at full rate for every width. The loop is a rotation of
// per-entry flags that the prefetch buffer keeps in registers, a 3-bit word compare, a priority
// select of the first row that fails, and the head add.
module tru_lane_cursor
  import tru_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int QUEUE_W = 3
)
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     start,
  input  logic                                     enable,

  input  logic [ENTRIES-1:0]                       entry_valid,
  input  logic [ENTRIES-1:0]                       entry_go,
  input  logic [ENTRIES-1:0]                       entry_chain,
  input  logic [ENTRIES-1:0]                       entry_step,
  input  logic [ENTRIES-1:0]                       entry_settled,
  input  logic [ENTRIES-1:0][2:0]                  entry_word,
  input  logic [ENTRIES-1:0]                       entry_in_run,
  input  logic [ENTRIES-1:0]                       entry_below,
  input  logic [ENTRIES-1:0]                       entry_beyond,
  input  logic [ENTRIES-1:0][15:0]                 entry_offset,

  input  logic [1:0]                               width_code,
  input  logic [QUEUE_W-1:0]                       data_start,
  input  logic                                     repeat_run,
  input  logic [VALUE_W-1:0]                       repeat_value,

  output logic [SLOT_W-1:0]                        head,
  output logic [ENTRIES-1:0]                       consume,

  output logic                                     first_valid,
  output logic                                     first_in_run,
  output logic                                     first_below,
  output logic                                     first_beyond,
  output logic [15:0]                              first_offset,

  output logic                                     take_valid,
  output logic [COUNT_W-1:0]                       take_count,
  output logic [SLOT_W-1:0]                        take_slot,
  output logic                                     take_repeat,
  output logic [VALUE_W-1:0]                       take_value,
  output logic [7:0][QUEUE_W-1:0]                  take_column,
  output logic [ROWS_PER_CYCLE-1:0][5:0]           take_byte
);

  localparam int M = ROWS_PER_CYCLE;
  localparam int INDEX_W = $clog2(ENTRIES);

  logic [INDEX_W-1:0] head_index;

  assign head_index = head[INDEX_W-1:0];

  // first row at the head
  logic [INDEX_W-1:0] first_entry;

  assign first_entry = head_index;
  assign first_valid = entry_valid[first_entry];
  assign first_in_run = entry_in_run[first_entry];
  assign first_below = entry_below[first_entry];
  assign first_beyond = entry_beyond[first_entry];
  assign first_offset = entry_offset[first_entry];

  // rotate, select, add
  logic [M-1:0]       same;
  logic [M-1:0]       step;
  logic [M-1:0]       before_first;
  logic [M-1:0]       take;
  logic [COUNT_W-1:0] count;

  always_comb begin
    for (int position = 0; position < M; position++) begin
      logic [INDEX_W-1:0] entry;
      entry = head_index + INDEX_W'(position);
      if (position == 0) begin
        same[position] = entry_go[entry];
        step[position] = 1'b0;
      end else begin
        same[position] = entry_chain[entry];
        step[position] = entry_step[entry];
      end
      before_first[position] = entry_settled[entry] && entry_settled[head_index] && entry_word[entry] < entry_word[head_index];
    end

    // Rows past the first line must sit in words below the first row's word, so that each word
    // column of the window comes from one line.
    begin
      logic running;
      logic second;
      running = enable;
      second = 1'b0;
      for (int position = 0; position < M; position++) begin
        running = running && (same[position] || (step[position] && !second));
        second = second || step[position];
        running = running && (!second || before_first[position]);
        take[position] = running;
      end
    end

    count = '0;
    for (int position = 0; position < M; position++) begin
      count = count + COUNT_W'(take[position]);
    end

    consume = '0;
    for (int position = 0; position < M; position++) begin
      consume[head_index + INDEX_W'(position)] = take[position];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      head <= '0;
      take_valid <= 1'b0;
    end else begin
      head <= head + SLOT_W'(count);
      take_valid <= take[0];
    end
  end

  // byte offset of the taken rows, and the queue entry of each word column
  logic [QUEUE_W-1:0] line_low;
  logic [2:0]         first_word;

  assign first_word = 3'(first_offset[5:0] >> (2'd3 - width_code));

  always_comb begin
    case (width_code)
      2'd0: line_low = QUEUE_W'(first_offset >> 6);
      2'd1: line_low = QUEUE_W'(first_offset >> 5);
      2'd2: line_low = QUEUE_W'(first_offset >> 4);
      default: line_low = QUEUE_W'(first_offset >> 3);
    endcase
  end

  always_ff @(posedge clk) begin
    take_count <= count;
    take_slot <= head;
    take_repeat <= repeat_run;
    take_value <= repeat_value;
    for (int column = 0; column < 8; column++) begin
      if (3'(column) < first_word) begin
        take_column[column] <= data_start + line_low + 1'b1;
      end else begin
        take_column[column] <= data_start + line_low;
      end
    end
    for (int position = 0; position < M; position++) begin
      take_byte[position] <= entry_offset[head_index + INDEX_W'(position)][5:0] << width_code;
    end
  end

endmodule
