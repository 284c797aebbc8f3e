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

  // resets
  logic             core_rst;
  logic             rst_ctl;
  logic             rst_admit;
  logic             rst_retire;
  logic             rst_out;
  logic             rst_req;
  logic             rst_south;
  logic [LANES-1:0] lane_rst_n;
  logic             apb_rst_n;

  tru_reset_ctl u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .core_rst   (core_rst),
    .rst_ctl    (rst_ctl),
    .rst_admit  (rst_admit),
    .rst_retire (rst_retire),
    .rst_out    (rst_out),
    .rst_req    (rst_req),
    .rst_south  (rst_south),
    .lane_rst_n (lane_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // APB side
  logic                         cmd_req;
  logic                         cmd_ack;
  logic                         cmd_start;
  logic                         cmd_stop;
  logic                         cmd_enable;
  logic [LANES-1:0]             cmd_mask;
  logic [LANES-1:0][ADDR_W-1:0] cmd_base;
  logic [LANES-1:0][ADDR_W-1:0] cmd_length;
  logic [LANES-1:0][ROW_W-1:0]  cmd_first_row;
  logic [LANES-1:0][1:0]        cmd_width;
  logic                         sts_req;
  logic                         sts_ack;
  logic [2:0]                   snap_state;
  logic [13:0]                  snap_error;
  logic [31:0]                  snap_tuples;
  logic [31:0]                  snap_batches;

  tru_apb_regs u_apb (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .cmd_req       (cmd_req),
    .cmd_ack       (cmd_ack),
    .cmd_start     (cmd_start),
    .cmd_stop      (cmd_stop),
    .cmd_enable    (cmd_enable),
    .cmd_mask      (cmd_mask),
    .cmd_base      (cmd_base),
    .cmd_length    (cmd_length),
    .cmd_first_row (cmd_first_row),
    .cmd_width     (cmd_width),
    .sts_req       (sts_req),
    .sts_ack       (sts_ack),
    .snap_state    (snap_state),
    .snap_error    (snap_error),
    .snap_tuples   (snap_tuples),
    .snap_batches  (snap_batches),
    .core_rst      (core_rst)
  );

  // lane signals
  logic [LANES:0]                     link_valid;
  logic [LANES:0][SLOT_W-1:0]         link_slot;
  logic [LANES:0][COUNT_W-1:0]        link_count;
  logic [LANES:0][BATCH*ROW_W-1:0]    link_row;

  logic [LANES-1:0]                   lane_adm_credit;
  logic [LANES-1:0]                   lane_mrsp_credit;
  logic [LANES-1:0]                   lane_pb_free;
  logic [LANES-1:0][COUNT_W-1:0]      lane_done_count;
  logic [LANES-1:0][VALUE_W-1:0]      lane_ret_data;
  logic [LANES-1:0][LANE_ERR_W-1:0]   lane_sts_error;

  logic [LANES-1:0][COUNT_W-1:0]      tap_done_count;
  logic [LANES-1:0]                   tap_pb_free;
  logic [LANES-1:0]                   tap_adm_credit;
  logic [LANES-1:0][LANE_ERR_W-1:0]   tap_sts_error;
  logic [LANES-1:0][VALUE_W-1:0]      tap_ret_data;

  // core control
  logic                         cfg_start;
  logic                         cfg_drain;
  logic [LANES-1:0]             cfg_active;
  logic [LANES-1:0][ADDR_W-1:0] cfg_base;
  logic [LANES-1:0][ADDR_W-1:0] cfg_length;
  logic [LANES-1:0][ROW_W-1:0]  cfg_first_row;
  logic [LANES-1:0][1:0]        cfg_width;
  logic                         admit_open;
  logic                         request_open;
  logic                         error_any;

  logic                         count_error;
  logic                         order_error;
  logic [LANES-1:0]             tag_error;
  logic                         tuple_accepted;
  logic                         lines_idle;
  logic                         credits_idle;

  tru_core_ctl u_ctl (
    .clk           (clk),
    .rst           (rst_ctl),
    .cmd_req       (cmd_req),
    .cmd_ack       (cmd_ack),
    .cmd_start     (cmd_start),
    .cmd_stop      (cmd_stop),
    .cmd_enable    (cmd_enable),
    .cmd_mask      (cmd_mask),
    .cmd_base      (cmd_base),
    .cmd_length    (cmd_length),
    .cmd_first_row (cmd_first_row),
    .cmd_width     (cmd_width),
    .sts_req       (sts_req),
    .sts_ack       (sts_ack),
    .snap_state    (snap_state),
    .snap_error    (snap_error),
    .snap_tuples   (snap_tuples),
    .snap_batches  (snap_batches),
    .lane_error    (tap_sts_error),
    .tag_error     (tag_error),
    .count_error   (count_error),
    .order_error   (order_error),
    .sent_valid    (link_valid[0]),
    .sent_count    (link_count[0]),
    .tuple_accept  (tuple_accepted),
    .lines_idle    (lines_idle),
    .credits_idle  (credits_idle),
    .cfg_start     (cfg_start),
    .cfg_drain     (cfg_drain),
    .cfg_active    (cfg_active),
    .cfg_base      (cfg_base),
    .cfg_length    (cfg_length),
    .cfg_first_row (cfg_first_row),
    .cfg_width     (cfg_width),
    .admit_open    (admit_open),
    .request_open  (request_open),
    .error_any     (error_any)
  );

  // admission, west end
  logic ret_valid;
  logic [SLOT_W-1:0] ret_slot;

  tru_admit u_admit (
    .clk          (clk),
    .rst          (rst_admit),
    .rid_valid    (rid_valid),
    .rid_ready    (rid_ready),
    .rid_count    (rid_count),
    .rid_row      (rid_row),
    .start        (cfg_start),
    .open         (admit_open),
    .error_any    (error_any),
    .lane_credit  (tap_adm_credit),
    .slot_retired (ret_valid),
    .sent_valid   (link_valid[0]),
    .sent_slot    (link_slot[0]),
    .sent_count   (link_count[0]),
    .sent_row     (link_row[0]),
    .count_error  (count_error),
    .order_error  (order_error)
  );

  // retire decision, middle of the north strip
  tru_retire_ctl u_retire (
    .clk         (clk),
    .rst         (rst_retire),
    .start       (cfg_start),
    .active      (cfg_active),
    .done_count  (tap_done_count),
    .sent_valid  (link_valid[0]),
    .sent_count  (link_count[0]),
    .entry_freed (tuple_accepted),
    .ret_valid   (ret_valid),
    .ret_slot    (ret_slot)
  );

  // retire data toward the east end
  logic                     tuple_valid;
  logic [SLOT_W-1:0]        tuple_slot;
  logic [LANES*VALUE_W-1:0] tuple_data;

  tru_ret_path u_ret_path (
    .clk         (clk),
    .rst         (rst_out),
    .ret_valid   (ret_valid),
    .ret_slot    (ret_slot),
    .captured    (tap_ret_data),
    .tuple_valid (tuple_valid),
    .tuple_slot  (tuple_slot),
    .tuple_data  (tuple_data)
  );

  tru_out_fifo u_out_fifo (
    .clk       (clk),
    .rst       (rst_out),
    .in_valid  (tuple_valid),
    .in_slot   (tuple_slot),
    .in_data   (tuple_data),
    .tup_valid (tup_valid),
    .tup_ready (tup_ready),
    .tup_data  (tup_data),
    .tup_slot  (tup_slot),
    .accepted  (tuple_accepted)
  );

  // memory requests
  logic                req_valid;
  logic [2:0]          req_col;
  logic [ADDR_W-1:0]   req_addr;
  logic [3:0]          req_lines;
  logic [TAG_W-1:0]    req_tag;
  logic [1:0]          skid_free;
  logic                req_sent_valid;
  logic [2:0]          req_sent_col;
  logic [3:0]          req_sent_lines;

  tru_req_arb u_req_arb (
    .clk        (clk),
    .rst        (rst_req),
    .start      (cfg_start),
    .open       (request_open),
    .active     (cfg_active),
    .base       (cfg_base),
    .length     (cfg_length),
    .line_freed (tap_pb_free),
    .skid_free  (skid_free),
    .req_valid  (req_valid),
    .req_col    (req_col),
    .req_addr   (req_addr),
    .req_lines  (req_lines),
    .req_tag    (req_tag),
    .lines_idle (lines_idle)
  );

  tru_req_skid u_req_skid (
    .clk          (clk),
    .rst          (rst_south),
    .in_valid     (req_valid),
    .in_col       (req_col),
    .in_addr      (req_addr),
    .in_lines     (req_lines),
    .in_tag       (req_tag),
    .mreq_valid   (mreq_valid),
    .mreq_ready   (mreq_ready),
    .mreq_col     (mreq_col),
    .mreq_addr    (mreq_addr),
    .mreq_lines   (mreq_lines),
    .mreq_tag     (mreq_tag),
    .free_entries (skid_free),
    .sent_valid   (req_sent_valid),
    .sent_col     (req_sent_col),
    .sent_lines   (req_sent_lines)
  );

  tru_rsp_check u_rsp_check (
    .clk          (clk),
    .rst          (rst_south),
    .start        (cfg_start),
    .mrsp_valid   (mrsp_valid),
    .mrsp_tag     (mrsp_tag),
    .lane_credit  (lane_mrsp_credit),
    .mrsp_credit  (mrsp_credit),
    .sent_valid   (req_sent_valid),
    .sent_col     (req_sent_col),
    .sent_lines   (req_sent_lines),
    .tag_error    (tag_error),
    .credits_idle (credits_idle)
  );

  // registers above each lane
  for (genvar i = 0; i < LANES; i++) begin : gen_tap
    tru_lane_tap u_tap (
      .clk          (clk),
      .rst          (!lane_rst_n[i]),
      .active       (cfg_active[i]),
      .done_count   (lane_done_count[i]),
      .pb_free      (lane_pb_free[i]),
      .adm_credit   (lane_adm_credit[i]),
      .sts_error    (lane_sts_error[i]),
      .ret_data     (lane_ret_data[i]),
      .done_count_q (tap_done_count[i]),
      .pb_free_q    (tap_pb_free[i]),
      .adm_credit_q (tap_adm_credit[i]),
      .sts_error_q  (tap_sts_error[i]),
      .ret_data_q   (tap_ret_data[i])
    );
  end

  // Top chains 32 to 35 are stitched after placement and lane 7's rout_* has no reader, so both are
  // gathered into one unused signal for lint.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS], link_valid[LANES], link_slot[LANES],
                           link_count[LANES], link_row[LANES]};
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // lanes, west to east

  tru_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rin_valid     (link_valid[0]),
    .rin_slot      (link_slot[0]),
    .rin_count     (link_count[0]),
    .rin_row       (link_row[0]),
    .rout_valid    (link_valid[1]),
    .rout_slot     (link_slot[1]),
    .rout_count    (link_count[1]),
    .rout_row      (link_row[1]),
    .adm_credit    (lane_adm_credit[0]),
    .mrsp_valid    (mrsp_valid[0]),
    .mrsp_tag      (mrsp_tag[0*TAG_W +: TAG_W]),
    .mrsp_data     (mrsp_data[0*LINE_W +: LINE_W]),
    .mrsp_credit   (lane_mrsp_credit[0]),
    .pb_free       (lane_pb_free[0]),
    .done_count    (lane_done_count[0]),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (lane_ret_data[0]),
    .cfg_start     (cfg_start),
    .cfg_drain     (cfg_drain),
    .cfg_active    (cfg_active[0]),
    .cfg_width     (cfg_width[0]),
    .cfg_first_row (cfg_first_row[0]),
    .cfg_length    (cfg_length[0]),
    .sts_error     (lane_sts_error[0])
  );

  tru_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rin_valid     (link_valid[1]),
    .rin_slot      (link_slot[1]),
    .rin_count     (link_count[1]),
    .rin_row       (link_row[1]),
    .rout_valid    (link_valid[2]),
    .rout_slot     (link_slot[2]),
    .rout_count    (link_count[2]),
    .rout_row      (link_row[2]),
    .adm_credit    (lane_adm_credit[1]),
    .mrsp_valid    (mrsp_valid[1]),
    .mrsp_tag      (mrsp_tag[1*TAG_W +: TAG_W]),
    .mrsp_data     (mrsp_data[1*LINE_W +: LINE_W]),
    .mrsp_credit   (lane_mrsp_credit[1]),
    .pb_free       (lane_pb_free[1]),
    .done_count    (lane_done_count[1]),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (lane_ret_data[1]),
    .cfg_start     (cfg_start),
    .cfg_drain     (cfg_drain),
    .cfg_active    (cfg_active[1]),
    .cfg_width     (cfg_width[1]),
    .cfg_first_row (cfg_first_row[1]),
    .cfg_length    (cfg_length[1]),
    .sts_error     (lane_sts_error[1])
  );

  tru_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rin_valid     (link_valid[2]),
    .rin_slot      (link_slot[2]),
    .rin_count     (link_count[2]),
    .rin_row       (link_row[2]),
    .rout_valid    (link_valid[3]),
    .rout_slot     (link_slot[3]),
    .rout_count    (link_count[3]),
    .rout_row      (link_row[3]),
    .adm_credit    (lane_adm_credit[2]),
    .mrsp_valid    (mrsp_valid[2]),
    .mrsp_tag      (mrsp_tag[2*TAG_W +: TAG_W]),
    .mrsp_data     (mrsp_data[2*LINE_W +: LINE_W]),
    .mrsp_credit   (lane_mrsp_credit[2]),
    .pb_free       (lane_pb_free[2]),
    .done_count    (lane_done_count[2]),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (lane_ret_data[2]),
    .cfg_start     (cfg_start),
    .cfg_drain     (cfg_drain),
    .cfg_active    (cfg_active[2]),
    .cfg_width     (cfg_width[2]),
    .cfg_first_row (cfg_first_row[2]),
    .cfg_length    (cfg_length[2]),
    .sts_error     (lane_sts_error[2])
  );

  tru_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rin_valid     (link_valid[3]),
    .rin_slot      (link_slot[3]),
    .rin_count     (link_count[3]),
    .rin_row       (link_row[3]),
    .rout_valid    (link_valid[4]),
    .rout_slot     (link_slot[4]),
    .rout_count    (link_count[4]),
    .rout_row      (link_row[4]),
    .adm_credit    (lane_adm_credit[3]),
    .mrsp_valid    (mrsp_valid[3]),
    .mrsp_tag      (mrsp_tag[3*TAG_W +: TAG_W]),
    .mrsp_data     (mrsp_data[3*LINE_W +: LINE_W]),
    .mrsp_credit   (lane_mrsp_credit[3]),
    .pb_free       (lane_pb_free[3]),
    .done_count    (lane_done_count[3]),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (lane_ret_data[3]),
    .cfg_start     (cfg_start),
    .cfg_drain     (cfg_drain),
    .cfg_active    (cfg_active[3]),
    .cfg_width     (cfg_width[3]),
    .cfg_first_row (cfg_first_row[3]),
    .cfg_length    (cfg_length[3]),
    .sts_error     (lane_sts_error[3])
  );

  tru_lane u_lane4 (
    .clk           (clk),
    .rst_n         (lane_rst_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rin_valid     (link_valid[4]),
    .rin_slot      (link_slot[4]),
    .rin_count     (link_count[4]),
    .rin_row       (link_row[4]),
    .rout_valid    (link_valid[5]),
    .rout_slot     (link_slot[5]),
    .rout_count    (link_count[5]),
    .rout_row      (link_row[5]),
    .adm_credit    (lane_adm_credit[4]),
    .mrsp_valid    (mrsp_valid[4]),
    .mrsp_tag      (mrsp_tag[4*TAG_W +: TAG_W]),
    .mrsp_data     (mrsp_data[4*LINE_W +: LINE_W]),
    .mrsp_credit   (lane_mrsp_credit[4]),
    .pb_free       (lane_pb_free[4]),
    .done_count    (lane_done_count[4]),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (lane_ret_data[4]),
    .cfg_start     (cfg_start),
    .cfg_drain     (cfg_drain),
    .cfg_active    (cfg_active[4]),
    .cfg_width     (cfg_width[4]),
    .cfg_first_row (cfg_first_row[4]),
    .cfg_length    (cfg_length[4]),
    .sts_error     (lane_sts_error[4])
  );

  tru_lane u_lane5 (
    .clk           (clk),
    .rst_n         (lane_rst_n[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rin_valid     (link_valid[5]),
    .rin_slot      (link_slot[5]),
    .rin_count     (link_count[5]),
    .rin_row       (link_row[5]),
    .rout_valid    (link_valid[6]),
    .rout_slot     (link_slot[6]),
    .rout_count    (link_count[6]),
    .rout_row      (link_row[6]),
    .adm_credit    (lane_adm_credit[5]),
    .mrsp_valid    (mrsp_valid[5]),
    .mrsp_tag      (mrsp_tag[5*TAG_W +: TAG_W]),
    .mrsp_data     (mrsp_data[5*LINE_W +: LINE_W]),
    .mrsp_credit   (lane_mrsp_credit[5]),
    .pb_free       (lane_pb_free[5]),
    .done_count    (lane_done_count[5]),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (lane_ret_data[5]),
    .cfg_start     (cfg_start),
    .cfg_drain     (cfg_drain),
    .cfg_active    (cfg_active[5]),
    .cfg_width     (cfg_width[5]),
    .cfg_first_row (cfg_first_row[5]),
    .cfg_length    (cfg_length[5]),
    .sts_error     (lane_sts_error[5])
  );

  tru_lane u_lane6 (
    .clk           (clk),
    .rst_n         (lane_rst_n[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rin_valid     (link_valid[6]),
    .rin_slot      (link_slot[6]),
    .rin_count     (link_count[6]),
    .rin_row       (link_row[6]),
    .rout_valid    (link_valid[7]),
    .rout_slot     (link_slot[7]),
    .rout_count    (link_count[7]),
    .rout_row      (link_row[7]),
    .adm_credit    (lane_adm_credit[6]),
    .mrsp_valid    (mrsp_valid[6]),
    .mrsp_tag      (mrsp_tag[6*TAG_W +: TAG_W]),
    .mrsp_data     (mrsp_data[6*LINE_W +: LINE_W]),
    .mrsp_credit   (lane_mrsp_credit[6]),
    .pb_free       (lane_pb_free[6]),
    .done_count    (lane_done_count[6]),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (lane_ret_data[6]),
    .cfg_start     (cfg_start),
    .cfg_drain     (cfg_drain),
    .cfg_active    (cfg_active[6]),
    .cfg_width     (cfg_width[6]),
    .cfg_first_row (cfg_first_row[6]),
    .cfg_length    (cfg_length[6]),
    .sts_error     (lane_sts_error[6])
  );

  tru_lane u_lane7 (
    .clk           (clk),
    .rst_n         (lane_rst_n[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rin_valid     (link_valid[7]),
    .rin_slot      (link_slot[7]),
    .rin_count     (link_count[7]),
    .rin_row       (link_row[7]),
    .rout_valid    (link_valid[8]),
    .rout_slot     (link_slot[8]),
    .rout_count    (link_count[8]),
    .rout_row      (link_row[8]),
    .adm_credit    (lane_adm_credit[7]),
    .mrsp_valid    (mrsp_valid[7]),
    .mrsp_tag      (mrsp_tag[7*TAG_W +: TAG_W]),
    .mrsp_data     (mrsp_data[7*LINE_W +: LINE_W]),
    .mrsp_credit   (lane_mrsp_credit[7]),
    .pb_free       (lane_pb_free[7]),
    .done_count    (lane_done_count[7]),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (lane_ret_data[7]),
    .cfg_start     (cfg_start),
    .cfg_drain     (cfg_drain),
    .cfg_active    (cfg_active[7]),
    .cfg_width     (cfg_width[7]),
    .cfg_first_row (cfg_first_row[7]),
    .cfg_length    (cfg_length[7]),
    .sts_error     (lane_sts_error[7])
  );

endmodule
