# tru, scan shift mode (ps, fF)

# Clocks, both at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Scan enable is held high, so every scan flop takes its chain input; capture
# paths are timed in the functional mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Every port takes 40% of the 10 ns period outside the block
set budget [expr {0.4 * 10000}]
# Chain 35 holds the APB flops, so its two ports count from pclk.
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_chains $chain
}
set apb_inputs [get_ports {paddr psel penable pwrite pwdata scan_in[35]}]
set apb_outputs [get_ports {prdata pready pslverr scan_out[35]}]
set core_inputs [get_ports [concat scan_en [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
lappend core_inputs {*}[get_ports {rid_* mreq_* mrsp_* tup_*} -filter "direction == input"]
set core_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
lappend core_outputs {*}[get_ports {rid_* mreq_* mrsp_* tup_*} -filter "direction == output"]

set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$apb -max $budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# APB to core crossings
# Commands and status cross in a request and acknowledge handshake through
# two-flop synchronizers, with the data held still behind the request. The
# bound of one core cycle makes the held data arrive before the synchronized
# strobe that selects it; hold does not apply between unrelated clocks.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# rst_n and presetn are asynchronous to every clock and enter three-flop
# synchronizers. The bound keeps each path to its first stage within one core
# cycle; there is no hold relation to an asynchronous edge.
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
