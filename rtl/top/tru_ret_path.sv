// Strip stage of the retire data toward the east end, with the slot and valid that travel beside it
module tru_ret_path
  import tru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          ret_valid,
  input  logic [SLOT_W-1:0]             ret_slot,
  input  logic [LANES-1:0][VALUE_W-1:0] captured,

  output logic                          tuple_valid,
  output logic [SLOT_W-1:0]             tuple_slot,
  output logic [LANES*VALUE_W-1:0]      tuple_data
);

  // Decision to strip stage is 5 cycles: lane input register, read edge, lane output register, capture
  // above the lane, and this stage.
  localparam int DELAY = 5;

  logic [DELAY-1:0]             valid_line;
  logic [DELAY-1:0][SLOT_W-1:0] slot_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[DELAY-2:0], ret_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot_line <= {slot_line[DELAY-2:0], ret_slot};
    tuple_data <= captured;
  end

  assign tuple_valid = valid_line[DELAY-1];
  assign tuple_slot = slot_line[DELAY-1];

endmodule
