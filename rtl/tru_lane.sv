module tru_lane
  import tru_pkg::*;
(
  // clock, reset, scan
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out,

  // row-ID chain
  input  logic                          rin_valid,
  input  logic [SLOT_W-1:0]             rin_slot,
  input  logic [COUNT_W-1:0]            rin_count,
  input  logic [BATCH*ROW_W-1:0]        rin_row,
  output logic                          rout_valid,
  output logic [SLOT_W-1:0]             rout_slot,
  output logic [COUNT_W-1:0]            rout_count,
  output logic [BATCH*ROW_W-1:0]        rout_row,
  output logic                          adm_credit,

  // memory return
  input  logic                          mrsp_valid,
  input  logic [TAG_W-1:0]              mrsp_tag,
  input  logic [LINE_W-1:0]             mrsp_data,
  output logic                          mrsp_credit,
  output logic                          pb_free,

  // completion and retire
  output logic [COUNT_W-1:0]            done_count,
  input  logic                          ret_valid,
  input  logic [SLOT_W-1:0]             ret_slot,
  output logic [VALUE_W-1:0]            ret_data,

  // configuration and status
  input  logic                          cfg_start,
  input  logic                          cfg_drain,
  input  logic                          cfg_active,
  input  logic [1:0]                    cfg_width,
  input  logic [ROW_W-1:0]              cfg_first_row,
  input  logic [ADDR_W-1:0]             cfg_length,
  output logic [LANE_ERR_W-1:0]         sts_error
);

endmodule
