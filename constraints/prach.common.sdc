# PRACH detector constraints common to all modes

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $reg_clk_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold $reg_clk_hold_uncertainty [get_clocks reg_clk]

# Scan controls
# Hold scan_en and test_mode at the values of this mode.
set_case_analysis $scan_en_value [get_ports scan_en]
set_case_analysis $test_mode_value [get_ports test_mode]

# Derates
# Derate every cell and net by 5% each way for on-chip variation.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10%, because they have only a typical view.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Stream, strobe and scan ports on clk
set clk_inputs [get_ports {sample_tdata[*] sample_tvalid strobe_subframe strobe_slot report_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_outputs [get_ports {sample_tready report_tdata[*] report_tvalid report_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max $clk_input_delay $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $clk_output_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Register port and the last scan chain on reg_clk
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[11]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[11]}]
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max $reg_input_delay $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_output_delay $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan controls, timed on clk where no case analysis holds them
set control_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max $clk_input_delay $control_inputs
set_input_delay {*}$clk_outside -min 0 $control_inputs

# Resets
# Bound each reset input by one period of its own clock and drop their hold
# checks. Both are asserted asynchronously and reach the logic only through
# a reset synchronizer or its test-mode bypass. The input delays of 0 only
# give the paths a start, and the bound replaces their budget and setup
# check. They start at the clock's edge and not at the tree's mean arrival,
# so that the bound counts from the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk
# Bound each crossing by one clk period and drop its hold check. Every
# crossing goes through a two-flop synchronizer or is data held stable from
# request to acknowledge, so only the delay to the first stage counts.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
