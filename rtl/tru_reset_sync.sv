// Reset synchronizer: both edges of the reset are taken into the clock domain, so every flop behind it
// sees assertion and release on the same edge
module tru_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
    rst_n_sync <= stage2;
  end

endmodule
