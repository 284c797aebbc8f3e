// Unpacker of one lane.
// The taken rows lie within one line width from the first row's word, and each 64-bit word column of
// that window comes from one queued line. The first stage selects the window and each row's word,
// the second shifts the value down to bit 0 and masks it to the width (or takes the repeat value)
// and decides each bank's write, and the third writes each value into its bank and reports the
// slots as done at the same edge.
module tru_lane_unpack
  import tru_pkg::*;
#(
  parameter int QUEUE_LINES = 8
)
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     start,
  input  logic                                     active,

  input  logic                                     take_valid,
  input  logic [COUNT_W-1:0]                       take_count,
  input  logic [SLOT_W-1:0]                        take_slot,
  input  logic                                     take_repeat,
  input  logic [VALUE_W-1:0]                       take_value,
  input  logic [7:0][$clog2(QUEUE_LINES)-1:0]      take_column,
  input  logic [ROWS_PER_CYCLE-1:0][5:0]           take_byte,

  input  logic [1:0]                               width_code,
  input  logic [QUEUE_LINES-1:0][LINE_W-1:0]       queue_data,

  output logic [7:0]                               value_write,
  output logic [7:0][SLOT_W-4:0]                   value_addr,
  output logic [7:0][VALUE_W-1:0]                  value_data,
  output logic [COUNT_W-1:0]                       done_count
);

  localparam int M = ROWS_PER_CYCLE;

  // word select
  logic [7:0][63:0]   window;
  logic               word_valid;
  logic [COUNT_W-1:0] word_count;
  logic [SLOT_W-1:0]  word_slot;
  logic               word_repeat;
  logic [VALUE_W-1:0] word_value;
  logic [63:0]        word [M];
  logic [2:0]         word_byte [M];

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      window[column] = queue_data[take_column[column]][64*column +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_count <= take_count;
    word_slot <= take_slot;
    word_repeat <= take_repeat;
    word_value <= take_value;
    for (int position = 0; position < M; position++) begin
      word[position] <= window[take_byte[position][5:3]];
      word_byte[position] <= take_byte[position][2:0];
    end
  end

  // shift and mask
  logic [63:0] width_mask;

  always_comb begin
    case (width_code)
      2'd0: width_mask = 64'h0000_0000_0000_00ff;
      2'd1: width_mask = 64'h0000_0000_0000_ffff;
      2'd2: width_mask = 64'h0000_0000_ffff_ffff;
      default: width_mask = '1;
    endcase
  end

  logic               value_valid;
  logic [COUNT_W-1:0] value_count;
  logic [63:0]        value [M];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= word_valid && active;
    end
  end

  always_ff @(posedge clk) begin
    value_count <= word_count;
    for (int position = 0; position < M; position++) begin
      if (word_repeat) begin
        value[position] <= word_value;
      end else begin
        value[position] <= (word[position] >> {word_byte[position], 3'b000}) & width_mask;
      end
    end
  end

  // bank write, row i of the group in bank (slot + i) mod 8
  // The write enables, addresses and row selects are registered per bank, because the enable also
  // steers the slice's write select and the staging buffer's row writes into the macro inputs.
  logic [7:0][2:0] bank_row;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      value_write <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        logic [2:0] position;
        position = 3'(bank) - word_slot[2:0];
        value_write[bank] <= word_valid && active && COUNT_W'(position) < word_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] position;
      position = 3'(bank) - word_slot[2:0];
      value_addr[bank] <= word_slot[SLOT_W-1:3] + (SLOT_W-3)'(3'(bank) < word_slot[2:0]);
      bank_row[bank] <= position;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      value_data[bank] = '0;
      for (int row = 0; row < M; row++) begin
        if (bank_row[bank] == 3'(row)) begin
          value_data[bank] = value[row];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      done_count <= '0;
    end else begin
      done_count <= value_valid ? value_count : '0;
    end
  end

endmodule
