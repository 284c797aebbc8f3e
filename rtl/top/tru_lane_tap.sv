// Registers in the strip above one lane: completion, releases, credits, errors and the retire data capture
module tru_lane_tap
  import tru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    active,

  input  logic [COUNT_W-1:0]      done_count,
  input  logic                    pb_free,
  input  logic                    adm_credit,
  input  logic [LANE_ERR_W-1:0]   sts_error,
  input  logic [VALUE_W-1:0]      ret_data,

  output logic [COUNT_W-1:0]      done_count_q,
  output logic                    pb_free_q,
  output logic                    adm_credit_q,
  output logic [LANE_ERR_W-1:0]   sts_error_q,
  output logic [VALUE_W-1:0]      ret_data_q
);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_count_q <= '0;
      pb_free_q <= 1'b0;
      adm_credit_q <= 1'b0;
      sts_error_q <= '0;
    end else begin
      done_count_q <= done_count;
      pb_free_q <= pb_free;
      adm_credit_q <= adm_credit;
      sts_error_q <= sts_error;
    end
  end

  // an inactive column reads as 0 in the tuple
  logic active_q;

  always_ff @(posedge clk) begin
    active_q <= active;
    ret_data_q <= active_q ? ret_data : '0;
  end

endmodule
