# tru_lane in functional mode (ps, fF)

# core clock
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files come with a typical view only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# row-ID chain, west in and east out
set_input_delay {*}$outside -max 340 [get_ports rin_*]
set_input_delay {*}$outside -min 40 [get_ports rin_*]
set_output_delay {*}$outside -max 340 [get_ports rout_*]
set_output_delay {*}$outside -min -40 [get_ports rout_*]

# memory return, south
set_input_delay {*}$outside -max 430 [get_ports {mrsp_valid mrsp_tag* mrsp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {mrsp_valid mrsp_tag* mrsp_data*}]
set_output_delay {*}$outside -max 430 [get_ports mrsp_credit]
set_output_delay {*}$outside -min 0 [get_ports mrsp_credit]

# retire, north
set_input_delay {*}$outside -max 300 [get_ports {ret_valid ret_slot*}]
set_input_delay {*}$outside -min 40 [get_ports {ret_valid ret_slot*}]
set_output_delay {*}$outside -max 150 [get_ports ret_data*]
set_output_delay {*}$outside -min -40 [get_ports ret_data*]

# reset, configuration and status, north
set_input_delay {*}$outside -max 300 [get_ports {rst_n cfg_*}]
set_input_delay {*}$outside -min 40 [get_ports {rst_n cfg_*}]
set_output_delay {*}$outside -max 300 [get_ports {adm_credit pb_free done_* sts_*}]
set_output_delay {*}$outside -min -40 [get_ports {adm_credit pb_free done_* sts_*}]

# scan chains, north
set_input_delay {*}$outside -max 286 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 286 [get_ports scan_out*]
set_output_delay {*}$outside -min -40 [get_ports scan_out*]
