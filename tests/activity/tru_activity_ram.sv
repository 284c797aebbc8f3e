// Port counts of one register-file macro, printed at the end of the run
module tru_activity_ram (
  input logic wclk,
  input logic wen_in,
  input logic rclk,
  input logic ren_in
);

  longint unsigned write_cycles = 0;
  longint unsigned writes = 0;
  longint unsigned read_cycles = 0;
  longint unsigned reads = 0;

  always @(posedge wclk) begin
    write_cycles++;
    if (wen_in === 1'b1) begin
      writes++;
    end
  end

  always @(posedge rclk) begin
    read_cycles++;
    if (ren_in === 1'b1) begin
      reads++;
    end
  end

  final begin
    $display("ACTIVITY ram %m write_cycles %0d writes %0d read_cycles %0d reads %0d",
             write_cycles, writes, read_cycles, reads);
  end

endmodule
