// Window slice of one lane: eight banks interleaved by slot, with the port priorities of the retire path
module tru_lane_slice
  import tru_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset,
  input  logic                        check_enable,

  input  logic [7:0]                  value_write,
  input  logic [7:0][SLOT_W-4:0]      value_addr,
  input  logic [7:0][VALUE_W-1:0]     value_data,
  input  logic [7:0]                  row_write,
  input  logic [7:0][SLOT_W-4:0]      row_addr,
  input  logic [7:0][ROW_W-1:0]       row_data,

  input  logic                        ret_valid,
  input  logic [SLOT_W-1:0]           ret_slot,
  output logic [VALUE_W-1:0]          ret_data,

  output logic [7:0]                  retire_busy,
  input  logic [7:0]                  fetch_read,
  input  logic [7:0][SLOT_W-4:0]      fetch_addr,
  output logic [7:0][VALUE_W-1:0]     bank_data
);

  // retire input register
  logic              retire_valid;
  logic [SLOT_W-1:0] retire_slot;
  logic              output_valid;
  logic [2:0]        output_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      retire_valid <= ret_valid;
      output_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot <= ret_slot;
    output_bank <= retire_slot[2:0];
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic             write_enable;
    logic [SLOT_W-4:0] write_addr;
    logic [63:0]      write_data;
    logic             read_enable;
    logic [SLOT_W-4:0] read_addr;

    assign retire_busy[bank] = retire_valid && retire_slot[2:0] == 3'(bank);

    // value writes first, row IDs into the free banks
    assign write_enable = value_write[bank] || row_write[bank];
    assign write_addr = value_write[bank] ? value_addr[bank] : row_addr[bank];
    assign write_data = value_write[bank] ? value_data[bank] : {{(64-ROW_W){1'b0}}, row_data[bank]};

    // retire read first, prefetch into the free banks
    assign read_enable = retire_busy[bank] || fetch_read[bank];
    assign read_addr = retire_busy[bank] ? retire_slot[SLOT_W-1:3] : fetch_addr[bank];

    tru_win_ram u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .check_enable (check_enable),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (bank_data[bank])
    );
  end

  // retire output register
  always_ff @(posedge clk) begin
    if (output_valid) begin
      ret_data <= bank_data[output_bank];
    end
  end

endmodule
