// Load and change counts of one register group, printed at the end of the run
module tru_activity_group #(
  parameter string NAME = "group",
  parameter int    GATES = 1,
  parameter int    WIDTH = 1,
  parameter string ENABLE = "every cycle"
) (
  input logic                   clk,
  input logic [GATES-1:0]       enable,
  input logic [GATES*WIDTH-1:0] value
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;
  longint unsigned changes = 0;
  longint unsigned stray = 0;

  logic [GATES*WIDTH-1:0] last;
  logic                   seen = 1'b0;

  // A change is counted in the cycle that loaded it, so each gate's own change is weighed against
  // the enable that it saw at that edge.
  logic [GATES-1:0] enable_before;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    loads <= loads + $countones(enable);
    enable_before <= enable;
    last <= value;
    seen <= 1'b1;
  end

  always @(negedge clk) begin
    if (seen) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (value[gate*WIDTH +: WIDTH] !== last[gate*WIDTH +: WIDTH]) begin
          changes++;
          if (enable_before[gate] !== 1'b1) begin
            stray++;
          end
        end
      end
    end
  end

  final begin
    $display("ACTIVITY group %m %s gates %0d width %0d cycles %0d loads %0d changes %0d stray %0d enable %s",
             NAME, GATES, WIDTH, cycles, loads, changes, stray, ENABLE);
  end

endmodule
