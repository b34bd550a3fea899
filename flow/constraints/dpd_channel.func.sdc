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
# Late edges at the data inputs are taken at 150 ps, which the timing views then set as each input's limit
# for the top. The slowest are the back row's south pins, whose wires cross the front row with no room for a
# repeater (up to 169 ps at SS in top-route-9, with drivers sized for the library's 320 ps). Early paths
# keep the port driver's sharper edge.
# The control inputs and the scan enable keep the port driver's edge for late paths too: with a 60-ps edge
# on the controls, the clock-tree stage's hold repair found no setup room near their roots and ran out of
# buffers (RSZ-0060 after 2,181, against 12 with the driver). The top drives the controls from copies beside
# the pins, and the views give them a 60-ps limit.
set data_inputs [get_ports {in_* link_in[*] scan_in[*]}]
set control_inputs [get_ports {chan_* rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_enable chan_* rst_n}]
set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_input_transition -max 150 $data_inputs
set_max_transition 60 $control_inputs
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SAMPLE INTERFACE
# From and to the top's station registers on the south strip
set sample_inputs [get_ports {in_i[*] in_q[*] in_valid in_page[*]}]
set sample_outputs [get_ports {out_i[*] out_q[*] out_valid}]
set_input_delay {*}$outside -max 350 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 350 $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# CONTROL
set control_inputs [get_ports {rst_n chan_enable chan_id[*]}]
set_input_delay {*}$outside -max 350 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 350 [get_ports write_dropped]
set_output_delay {*}$outside -min 0 [get_ports write_dropped]

# WRITE LINK
# One hop from this copy's link register to the next copy's: each partition keeps 290 ps, the top 210 ps
set_input_delay {*}$outside -max 500 [get_ports {link_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {link_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {link_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {link_out[*]}]

# SCAN
set_input_delay {*}$outside -max 350 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 350 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
