// Four-state check: no control output of tru is unknown once the resets have acted
module tru_xcheck_tb;
  import tru_pkg::*;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam int QUIET_AFTER = 16;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  realtime clk_half = 0.357;

  logic                      rid_valid = 1'b0;
  logic                      rid_ready;
  logic [COUNT_W-1:0]        rid_count = '0;
  logic [BATCH*ROW_W-1:0]    rid_row = '0;
  logic                      mreq_valid;
  logic                      mreq_ready = 1'b1;
  logic [2:0]                mreq_col;
  logic [ADDR_W-1:0]         mreq_addr;
  logic [3:0]                mreq_lines;
  logic [TAG_W-1:0]          mreq_tag;
  logic [LANES-1:0]          mrsp_valid = '0;
  logic [LANES*TAG_W-1:0]    mrsp_tag = '0;
  logic [LANES*LINE_W-1:0]   mrsp_data = '0;
  logic [LANES-1:0]          mrsp_credit;
  logic                      tup_valid;
  logic                      tup_ready = 1'b1;
  logic [LANES*VALUE_W-1:0]  tup_data;
  logic [SLOT_W-1:0]         tup_slot;
  logic [11:0]               paddr = '0;
  logic                      psel = 1'b0;
  logic                      penable = 1'b0;
  logic                      pwrite = 1'b0;
  logic [31:0]               pwdata = '0;
  logic [31:0]               prdata;
  logic                      pready;
  logic                      pslverr;
  logic [SCAN_CHAINS-1:0]    scan_out;

  int failures = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
  end

  always #(clk_half) clk = ~clk;
  always #5.0 pclk = ~pclk;

  tru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .rid_valid   (rid_valid),
    .rid_ready   (rid_ready),
    .rid_count   (rid_count),
    .rid_row     (rid_row),
    .mreq_valid  (mreq_valid),
    .mreq_ready  (mreq_ready),
    .mreq_col    (mreq_col),
    .mreq_addr   (mreq_addr),
    .mreq_lines  (mreq_lines),
    .mreq_tag    (mreq_tag),
    .mrsp_valid  (mrsp_valid),
    .mrsp_tag    (mrsp_tag),
    .mrsp_data   (mrsp_data),
    .mrsp_credit (mrsp_credit),
    .tup_valid   (tup_valid),
    .tup_ready   (tup_ready),
    .tup_data    (tup_data),
    .tup_slot    (tup_slot),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr)
  );

  function automatic void unknown(string name, string value);
    failures++;
    if (failures <= 20)
      $error("%s is %s at %0t", name, value, $time);
  endfunction

  // core side, once the reset has gone through its pipeline
  always @(posedge clk)
    if (core_checked) begin
      if ($isunknown(rid_ready)) unknown("rid_ready", $sformatf("%b", rid_ready));
      if ($isunknown(tup_valid)) unknown("tup_valid", $sformatf("%b", tup_valid));
      if ($isunknown(mreq_valid)) unknown("mreq_valid", $sformatf("%b", mreq_valid));
      if ($isunknown(mrsp_credit)) unknown("mrsp_credit", $sformatf("%b", mrsp_credit));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%h", scan_out));
      if (tup_valid === 1'b1 && $isunknown(tup_slot)) unknown("tup_slot", $sformatf("%h", tup_slot));
      if (mreq_valid === 1'b1 && $isunknown({mreq_col, mreq_addr, mreq_lines, mreq_tag}))
        unknown("mreq fields", $sformatf("%h", {mreq_col, mreq_addr, mreq_lines, mreq_tag}));
    end

  // APB side
  always @(posedge pclk)
    if (apb_checked) begin
      if ($isunknown(pready)) unknown("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr)) unknown("pslverr", $sformatf("%b", pslverr));
      if (psel && penable && pready === 1'b1 && !pwrite && $isunknown(prdata))
        unknown("prdata", $sformatf("%h", prdata));
    end

  task automatic apb_access(logic write, logic [11:0] addr, logic [31:0] data);
    @(posedge pclk);
    paddr <= addr;
    pwrite <= write;
    pwdata <= data;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    for (int i = 0; i < 64; i++) begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
    end
    if (pready !== 1'b1)
      unknown("pready after 64 cycles of an access", $sformatf("%b", pready));
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  initial begin
    fork
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
        repeat (4) @(negedge pclk);
        apb_checked = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (QUIET_AFTER + 1) @(negedge clk);
        core_checked = 1'b1;
      end
    join

    // a few accesses, then idle cycles
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h00C, 32'h0);
    apb_access(1'b1, 12'h004, 32'h0000_0000);
    apb_access(1'b0, 12'h010, 32'h0);
    apb_access(1'b0, 12'h01C, 32'h0);
    repeat (CHECK_CYCLES) @(negedge clk);

    if (failures == 0)
      $display("XCHECK PASS: no control output unknown for %0d cycles after reset", CHECK_CYCLES);
    else
      $display("XCHECK FAIL: %0d unknown control outputs", failures);
    $finish;
  end

endmodule
