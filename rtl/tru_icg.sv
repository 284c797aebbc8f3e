// Clock gate: the kit's integrated clock-gating cell, open whenever scan_en is high
module tru_icg (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
