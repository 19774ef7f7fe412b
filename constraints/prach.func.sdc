# PRACH detector, functional mode

set clk_period 904.224
set reg_clk_period 10000
set clk_setup_uncertainty 27
set clk_hold_uncertainty 8
set reg_clk_setup_uncertainty 300
set reg_clk_hold_uncertainty 10

set clk_input_delay 407
set clk_output_delay 452
set reg_input_delay 4000
set reg_output_delay 4000

set scan_en_value 0
set test_mode_value 0

source [file join [file dirname [info script]] prach.common.sdc]
