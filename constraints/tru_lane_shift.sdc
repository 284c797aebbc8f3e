# tru_lane in scan shift (ps, fF)

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Every port gets 40% of the shift period outside the lane. The minimums stay those of the functional mode,
# since hold does not scale with the period.
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 40 [get_ports {rin_* ret_valid ret_slot* rst_n cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {mrsp_valid mrsp_tag* mrsp_data* scan_in*}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min -40 [get_ports {rout_* ret_data* adm_credit pb_free done_* sts_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports mrsp_credit]
