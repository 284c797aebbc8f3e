// Window-slice bank: 64 slots of 64 bits, one write and one read port
module tru_win_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        check_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // port clocks, each open only in the cycles that use its port
  logic write_clk;
  logic read_clk;

  tru_icg u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  tru_icg u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

  // The macro gives no defined data for a read and a write of one address in one cycle. The check waits for
  // check_enable because the enables are unknown or random until the owner's reset has acted.
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(write_enable && read_enable && write_addr == read_addr))
        else $error("tru_win_ram: read and write of address %0d in one cycle", write_addr);
    end
  end

endmodule
