// Return tag check and the credit port registers in the south strip
//
// Lines are released in tag order, so the tags a column may legally return lie in one range: from the
// count of lines released to the count of lines sent on the request port, both mod 256. A return outside
// that range sets the TAG error. A tag that was returned and not yet released lies inside the range and is
// caught by the lane, which sees the page-buffer line already valid.
module tru_rsp_check
  import tru_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        start,

  input  logic [LANES-1:0]            mrsp_valid,
  input  logic [LANES*TAG_W-1:0]      mrsp_tag,
  input  logic [LANES-1:0]            lane_credit,
  output logic [LANES-1:0]            mrsp_credit,

  input  logic                        sent_valid,
  input  logic [2:0]                  sent_col,
  input  logic [3:0]                  sent_lines,

  output logic [LANES-1:0]            tag_error,
  output logic                        credits_idle
);

  localparam int COUNT_W_LINES = TAG_W + 1;

  // start from the middle of the die
  logic start_q;
  logic start_qq;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      start_qq <= 1'b0;
    end else begin
      start_q <= start;
      start_qq <= start_q;
    end
  end

  // port registers
  logic [LANES-1:0]            return_valid;
  logic [LANES-1:0][TAG_W-1:0] return_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
      mrsp_credit <= '0;
    end else begin
      return_valid <= mrsp_valid;
      mrsp_credit <= lane_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < LANES; c++) begin
      return_tag[c] <= mrsp_tag[c*TAG_W +: TAG_W];
    end
  end

  // lines sent and released
  logic [LANES-1:0][COUNT_W_LINES-1:0] lines_sent;
  logic [LANES-1:0][COUNT_W_LINES-1:0] lines_released;
  logic [LANES-1:0][COUNT_W_LINES-1:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst || start_qq) begin
      lines_sent <= '0;
      lines_released <= '0;
    end else begin
      for (int c = 0; c < LANES; c++) begin
        if (sent_valid && sent_col == 3'(c)) begin
          lines_sent[c] <= lines_sent[c] + COUNT_W_LINES'(sent_lines) + 1'b1;
        end
        // A stray return with nothing outstanding is flagged as TAG and not counted, so idle can still come.
        if (mrsp_credit[c] && outstanding[c] != '0) begin
          lines_released[c] <= lines_released[c] + 1'b1;
        end
      end
    end
  end

  // range check
  logic [LANES-1:0][TAG_W-1:0]         offset;
  logic [LANES-1:0]                    outside;

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      outstanding[c] = lines_sent[c] - lines_released[c];
      offset[c] = return_tag[c] - lines_released[c][TAG_W-1:0];
      outside[c] = return_valid[c] && COUNT_W_LINES'(offset[c]) >= outstanding[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error <= '0;
    end else begin
      tag_error <= outside;
    end
  end

  // Every line the memory side took has had its credit driven out of mrsp_credit. The stream may only
  // go idle after this, because a core reset alone after idle would clear a credit still in the pipe.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_idle <= 1'b0;
    end else begin
      credits_idle <= outstanding == '0 && mrsp_credit == '0;
    end
  end

endmodule
