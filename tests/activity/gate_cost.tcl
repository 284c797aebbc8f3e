# Internal power of one ICGx1 gate and of a flop behind it, against the gate's enable rate (typical corner)
set out $::env(GATE_COST_DIR)
set kit $::env(PLATFORM_DIR)

set netlist [open $out/gate_probe.v w]
puts $netlist "module gate_probe (input clk, input enable, input scan_enable, input d, output \[31:0\] q);"
puts $netlist "  wire gated;"
puts $netlist "  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_enable), .GCLK(gated));"
for {set i 0} {$i < 32} {incr i} {
  puts $netlist "  SDFHx1_ASAP7_75t_R u_flop$i (.CLK(gated), .D(d), .SE(scan_enable), .SI(d), .QN(q\[$i\]));"
}
puts $netlist "endmodule"
close $netlist

read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog $out/gate_probe.v
link_design gate_probe
create_clock -name clk -period 714 [get_ports clk]
set_input_transition 20 [get_ports clk]
set_case_analysis 0 [get_ports scan_enable]
set_power_activity -input_ports d -activity 0.0 -duty 0.5

# The data input stays still, so the flop's figure is its clock pin alone.
foreach rate {1.0 0.5 0.1 0.0} {
  set toggles [expr {$rate == 1.0 || $rate == 0.0 ? 0.0 : 0.2}]
  set_power_activity -input_ports enable -activity $toggles -duty $rate
  puts "RATE $rate"
  report_power -instances [get_cells {u_gate u_flop0}] -digits 4
}
