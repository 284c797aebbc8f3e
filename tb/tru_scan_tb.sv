// Scan shift of the top netlist with its eight lanes: a pattern flushed through every chain
`timescale 1ns/1ps

module tru_scan_tb;

  localparam int CHAINS = 36;
  localparam int RANDOM_BITS = 300;
  localparam int ALTERNATING_BITS = 64;
  localparam int PATTERN_BITS = RANDOM_BITS + ALTERNATING_BITS;
  localparam int MAX_LENGTH = 8192;

  // Both clocks shift at 100 MHz. pclk runs a quarter period behind clk to keep the edges of the two
  // domains apart, so the order of events at a shared edge never decides a bit.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5 clk = !clk;

  initial begin
    #2.5;
    forever #5 pclk = !pclk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Scan flops have only synchronous resets, behind the scan multiplexer, and the reset synchronizer
  // stages are plain flops off the chains, so both resets are simply held released.
  tru dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (1'b1),
    .presetn    (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rid_valid  (1'b0),
    .rid_ready  (),
    .rid_count  (4'd0),
    .rid_row    (320'd0),
    .mreq_valid (),
    .mreq_ready (1'b0),
    .mreq_col   (),
    .mreq_addr  (),
    .mreq_lines (),
    .mreq_tag   (),
    .mrsp_valid (8'd0),
    .mrsp_tag   (56'd0),
    .mrsp_data  (4096'd0),
    .mrsp_credit(),
    .tup_valid  (),
    .tup_ready  (1'b0),
    .tup_data   (),
    .tup_slot   (),
    .paddr      (12'd0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'd0),
    .prdata     (),
    .pready     (),
    .pslverr    ()
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit on_pclk [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int errors = 0;
  int checked = 0;

  // Bit i is driven in cycle i of the chain's clock and is due at scan_out in cycle i + length. Inputs
  // change and outputs are sampled on the falling edge, half a period clear of the shifting edge.
  task automatic flush(input bit pclk_chains);
    int last;
    last = 0;
    for (int k = 0; k < CHAINS; k++)
      if (on_pclk[k] == pclk_chains && length[k] > last)
        last = length[k];
    if (last == 0)
      return;

    for (int cycle = 0; cycle < last + PATTERN_BITS; cycle++) begin
      if (pclk_chains)
        @(negedge pclk);
      else
        @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        if (on_pclk[k] != pclk_chains)
          continue;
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
  endtask

  initial begin
    bit ready;
    ready = 1'b1;

    // chain lengths, polarity and clock from the netlist
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("BENCH FAIL chain %0d has no usable +length%0d", k, k);
        ready = 1'b0;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        $display("BENCH FAIL chain %0d has no +invert%0d", k, k);
        ready = 1'b0;
      end
      invert[k] = value[0];
      if (!$value$plusargs($sformatf("pclk%0d=%%d", k), value)) begin
        $display("BENCH FAIL chain %0d has no +pclk%0d", k, k);
        ready = 1'b0;
      end
      on_pclk[k] = value[0];
    end
    if (!ready) begin
      $error("chain description incomplete");
      $finish;
    end

    // Every chain gets a random head of its own, so that two chains crossed or shorted differ at scan_out.
    for (int k = 0; k < CHAINS; k++)
      for (int i = 0; i < PATTERN_BITS; i++)
        pattern[k][i] = i < RANDOM_BITS ? 1'($urandom) : 1'((i - RANDOM_BITS) % 2 == 0);

    $display("flushing %0d random and %0d alternating bits through %0d chains", RANDOM_BITS, ALTERNATING_BITS, CHAINS);
    for (int k = 0; k < CHAINS; k++)
      $display("chain %0d: %0d flops on %s, scan_out %s", k, length[k], on_pclk[k] ? "pclk" : "clk",
               invert[k] ? "inverted" : "true");

    fork
      flush(1'b0);
      flush(1'b1);
    join

    #10;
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
