// Reset synchronizers and the core reset pipeline to the top's units and the lanes
module tru_reset_ctl
  import tru_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,

  output logic             core_rst,
  output logic             rst_ctl,
  output logic             rst_admit,
  output logic             rst_retire,
  output logic             rst_out,
  output logic             rst_req,
  output logic             rst_south,
  output logic [LANES-1:0] lane_rst_n,

  output logic             apb_rst_n
);

  // Reset is held this many cycles past the synchronizer so that returns arriving just after rst_n rises
  // still meet lanes in reset.
  localparam int HOLD_CYCLES = 16;
  localparam int HOLD_W = $clog2(HOLD_CYCLES + 1);

  logic             core_rst_n_sync;
  logic [HOLD_W-1:0] hold_count;

  tru_reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  // hold after release
  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      hold_count <= '0;
    end else if (hold_count != HOLD_W'(HOLD_CYCLES)) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    core_rst <= !core_rst_n_sync || hold_count != HOLD_W'(HOLD_CYCLES);
  end

  // one register per unit, placed at the unit
  always_ff @(posedge clk) begin
    rst_ctl <= core_rst;
    rst_admit <= core_rst;
    rst_retire <= core_rst;
    rst_out <= core_rst;
    rst_req <= core_rst;
    rst_south <= core_rst;
  end

  // lane reset pins, one register above each lane
  always_ff @(posedge clk) begin
    lane_rst_n <= {LANES{!core_rst}};
  end

  tru_reset_sync u_apb_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst_n_sync  (apb_rst_n)
  );

endmodule
