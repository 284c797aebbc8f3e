// Page buffer, in-order line reader and line queue of one lane.
// Returns land in the page buffer at line = tag and set that line's valid bit. The reader takes
// stream lines in order, one a cycle, as soon as they are valid and the line queue has room, and
// releases each line as it reads it. A line read at cycle t is in the queue from cycle t + 2, in
// entry (line mod QUEUE_LINES).
// A return on a line that is still valid, or on a tag that the reader released in either of the two
// cycles before, is a second return: it is dropped and sets the tag error. The top counts a release
// two cycles after the lane, so until then it still takes that tag as outstanding; a legal return on
// a released tag needs a new request, which the top makes only after it has counted the release.
module tru_lane_pbuf
  import tru_pkg::*;
#(
  parameter int QUEUE_LINES = 8
)
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               reset,
  input  logic                               check_enable,
  input  logic                               start,
  input  logic                               drain,

  input  logic                               mrsp_valid,
  input  logic [TAG_W-1:0]                   mrsp_tag,
  input  logic [LINE_W-1:0]                  mrsp_data,

  input  logic [ADDR_W-1:0]                  read_limit,
  output logic                               line_read,
  output logic                               tag_error,
  output logic [QUEUE_LINES-1:0][LINE_W-1:0] queue_data,
  output logic [ADDR_W-1:0]                  lines_done,
  output logic                               line_filled
);

  localparam int BANKS = LINE_W / 64;
  localparam int QUEUE_W = $clog2(QUEUE_LINES);

  // return input register
  logic              return_valid;
  logic [TAG_W-1:0]  return_tag;
  logic [LINE_W-1:0] return_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= mrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= mrsp_tag;
    return_data <= mrsp_data;
  end

  // line valid bits
  logic [LINES-1:0] line_valid;
  logic             return_write;
  logic             return_duplicate;
  logic             return_released;
  logic [1:0]       released_valid;
  logic [1:0][TAG_W-1:0] released_tag;

  assign return_released = (released_valid[0] && return_tag == released_tag[0]) ||
                           (released_valid[1] && return_tag == released_tag[1]);
  assign return_write = return_valid && !line_valid[return_tag] && !return_released;
  assign return_duplicate = return_valid && (line_valid[return_tag] || return_released);

  // reader
  logic [ADDR_W-1:0] read_line;
  logic [ADDR_W-1:0] read_line_next;
  logic              read_issue;
  logic              fill_valid;
  logic [QUEUE_W-1:0] fill_entry;

  assign read_line_next = read_line + 1'b1;
  assign read_issue = line_valid[read_line[TAG_W-1:0]] && (drain || read_line < read_limit);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      line_valid <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (return_write && return_tag == TAG_W'(line)) begin
          line_valid[line] <= 1'b1;
        end else if (read_issue && read_line[TAG_W-1:0] == TAG_W'(line)) begin
          line_valid[line] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      read_line <= '0;
      fill_valid <= 1'b0;
      lines_done <= '0;
    end else begin
      if (read_issue) begin
        read_line <= read_line_next;
      end
      fill_valid <= read_issue && !drain;
      if (fill_valid) begin
        lines_done <= lines_done + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= read_line[QUEUE_W-1:0];
  end

  // tags released in the last two cycles
  always_ff @(posedge clk) begin
    if (reset || start) begin
      released_valid <= '0;
    end else begin
      released_valid <= {released_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    released_tag[0] <= read_line[TAG_W-1:0];
    released_tag[1] <= released_tag[0];
  end

  assign line_read = read_issue;
  assign line_filled = fill_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= return_duplicate;
    end
  end

  // page buffer banks
  logic [BANKS-1:0][63:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tru_pb_ram u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .check_enable (check_enable),
      .write_enable (return_write),
      .write_addr   (return_tag),
      .write_data   (return_data[64*bank +: 64]),
      .read_enable  (read_issue && !drain),
      .read_addr    (read_line[TAG_W-1:0]),
      .read_data    (bank_data[bank])
    );
  end

  // line queue
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_LINES; entry++) begin
      if (fill_valid && fill_entry == QUEUE_W'(entry)) begin
        queue_data[entry] <= bank_data;
      end
    end
  end

endmodule
