module tru
  import tru_pkg::*;
(
  // clocks and resets
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,

  // scan
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // row-ID input, west edge
  input  logic                          rid_valid,
  output logic                          rid_ready,
  input  logic [COUNT_W-1:0]            rid_count,
  input  logic [BATCH*ROW_W-1:0]        rid_row,

  // memory request, south edge
  output logic                          mreq_valid,
  input  logic                          mreq_ready,
  output logic [2:0]                    mreq_col,
  output logic [ADDR_W-1:0]             mreq_addr,
  output logic [3:0]                    mreq_lines,
  output logic [TAG_W-1:0]              mreq_tag,

  // memory return, south edge
  input  logic [LANES-1:0]              mrsp_valid,
  input  logic [LANES*TAG_W-1:0]        mrsp_tag,
  input  logic [LANES*LINE_W-1:0]       mrsp_data,
  output logic [LANES-1:0]              mrsp_credit,

  // tuple output, east edge
  output logic                          tup_valid,
  input  logic                          tup_ready,
  output logic [LANES*VALUE_W-1:0]      tup_data,
  output logic [SLOT_W-1:0]             tup_slot,

  // APB, north edge
  input  logic [11:0]                   paddr,
  input  logic                          psel,
  input  logic                          penable,
  input  logic                          pwrite,
  input  logic [31:0]                   pwdata,
  output logic [31:0]                   prdata,
  output logic                          pready,
  output logic                          pslverr
);

endmodule
