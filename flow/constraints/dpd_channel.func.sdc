# Times in ps, capacitances in fF

# CLOCK
create_clock -name clk -period 813.8 [get_ports clk]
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
# Functional mode: the scan flip-flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_enable]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SAMPLE INTERFACE
# From and to the top's station registers on the south strip. Each group's split is derived in the
# specification, section Partition port budgets.
set sample_inputs [get_ports {in_i[*] in_q[*] in_valid in_page[*]}]
set sample_outputs [get_ports {out_i[*] out_q[*] out_valid}]
set_input_delay {*}$outside -max 430 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 370 $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# CONTROL
set_input_delay {*}$outside -max 340 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 375 [get_ports chan_enable]
set_input_delay {*}$outside -min 0 [get_ports chan_enable]
set_input_delay {*}$outside -max 350 [get_ports {chan_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {chan_id[*]}]
set_output_delay {*}$outside -max 520 [get_ports write_dropped]
set_output_delay {*}$outside -min 0 [get_ports write_dropped]

# WRITE LINK
# One hop from this copy's link register to the next copy's
set_input_delay {*}$outside -max 500 [get_ports {link_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {link_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {link_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {link_out[*]}]

# SCAN
# The top's repeater chains deliver the scan inputs at least 40 ps after the mean clock arrival, so the partition
# carries no hold delay behind them
set_input_delay {*}$outside -max 630 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 575 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
