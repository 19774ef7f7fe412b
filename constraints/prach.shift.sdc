# PRACH detector, scan shift mode

set clk_period 10000
set reg_clk_period 10000
set clk_setup_uncertainty 300
set clk_hold_uncertainty 10
set reg_clk_setup_uncertainty 300
set reg_clk_hold_uncertainty 10

set clk_input_delay 4000
set clk_output_delay 4000
set reg_input_delay 4000
set reg_output_delay 4000

set scan_en_value 1
set test_mode_value 1

source [file join [file dirname [info script]] prach.common.sdc]
