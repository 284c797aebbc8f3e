// Scan shift of the lane netlist: a pattern flushed through every chain
`timescale 1ns/1ps

module tru_lane_scan_tb;

  localparam int CHAINS = 4;
  localparam int RANDOM_BITS = 300;
  localparam int ALTERNATING_BITS = 64;
  localparam int PATTERN_BITS = RANDOM_BITS + ALTERNATING_BITS;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = !clk;

  // functional outputs, left unchecked
  wire adm_credit;
  wire mrsp_credit;
  wire pb_free;
  wire rout_valid;
  wire [3:0] done_count;
  wire [63:0] ret_data;
  wire [3:0] rout_count;
  wire [319:0] rout_row;
  wire [8:0] rout_slot;
  wire [3:0] sts_error;

  tru_lane dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_active    (1'b0),
    .cfg_drain     (1'b0),
    .cfg_start     (1'b0),
    .cfg_first_row (40'd0),
    .cfg_length    (32'd0),
    .cfg_width     (2'd0),
    .mrsp_valid    (1'b0),
    .mrsp_tag      (7'd0),
    .mrsp_data     (512'd0),
    .mrsp_credit   (mrsp_credit),
    .rin_valid     (1'b0),
    .rin_count     (4'd0),
    .rin_row       (320'd0),
    .rin_slot      (9'd0),
    .rout_valid    (rout_valid),
    .rout_count    (rout_count),
    .rout_row      (rout_row),
    .rout_slot     (rout_slot),
    .ret_valid     (1'b0),
    .ret_slot      (9'd0),
    .ret_data      (ret_data),
    .adm_credit    (adm_credit),
    .pb_free       (pb_free),
    .done_count    (done_count),
    .sts_error     (sts_error)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int errors = 0;
  int checked = 0;

  // chain lengths and polarity from the netlist
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("BENCH FAIL chain %0d has no usable +length%0d", k, k);
        $error("missing length");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        $display("BENCH FAIL chain %0d has no +invert%0d", k, k);
        $error("missing polarity");
        $finish;
      end
      invert[k] = value[0];
    end
  end

  // Every chain gets a random head of its own, so that two chains crossed or shorted differ at scan_out.
  initial begin
    for (int k = 0; k < CHAINS; k++)
      for (int i = 0; i < PATTERN_BITS; i++)
        pattern[k][i] = i < RANDOM_BITS ? 1'($urandom) : 1'((i - RANDOM_BITS) % 2 == 0);
  end

  // shift
  // Bit i is driven in cycle i and is due at scan_out in cycle i + length. Inputs change and outputs are
  // sampled on the falling edge, half a period clear of the shifting edge.
  initial begin
    int last;
    #1;
    last = 0;
    for (int k = 0; k < CHAINS; k++)
      last = length[k] > last ? length[k] : last;
    $display("flushing %0d random and %0d alternating bits through %0d chains", RANDOM_BITS, ALTERNATING_BITS, CHAINS);
    for (int k = 0; k < CHAINS; k++)
      $display("chain %0d: %0d flops, scan_out %s", k, length[k], invert[k] ? "inverted" : "true");

    for (int cycle = 0; cycle < last + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        index = cycle - length[k];
        if (index >= 0 && index < PATTERN_BITS) begin
          logic expected;
          expected = pattern[k][index] ^ invert[k];
          checked++;
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("BENCH FAIL chain %0d cycle %0d: scan_out %b, expected bit %0d of the pattern as %b",
                       k, cycle, scan_out[k], index, expected);
          end
        end
        scan_in[k] = cycle < PATTERN_BITS ? pattern[k][cycle] : 1'b0;
      end
    end

    @(negedge clk);
    $display("%0d bits checked, %0d wrong", checked, errors);
    if (errors == 0 && checked == CHAINS * PATTERN_BITS) begin
      $display("BENCH PASS");
    end else begin
      $error("scan flush failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(10 * (MAX_LENGTH + PATTERN_BITS + 100));
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
