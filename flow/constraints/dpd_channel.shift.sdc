# Times in ps, capacitances in fF

# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# MODE
# Scan shift: the flip-flops take SI and every clock gate is open
set_case_analysis 1 [get_ports scan_enable]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN
# The top's repeater chains deliver the scan inputs at least 40 ps after the mean clock arrival, so the partition
# carries no hold delay behind them (specification, section Partition port budgets)
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# OTHER PORTS
# Held by the tester during shift, timed at the same budget
set held_inputs [get_ports {rst_n chan_enable chan_id[*] in_i[*] in_q[*] in_valid in_page[*] link_in[*]}]
set held_outputs [get_ports {out_i[*] out_q[*] out_valid write_dropped link_out[*]}]
set_input_delay {*}$outside -max 2000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set_output_delay {*}$outside -max 2000 $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs
