# Memory clocks and timing repair after the clock tree

# Buffer the long wires of the tree
# The tree builder drives some clock gates from a high level across 100 um,
# which left 80 ps of slew at their clock pins at the typical corner.
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_MAX)

source $::env(PRACH_ROOT)/flow/macro_clocks.tcl

# Read the SDC again with the tree built, so that port delays count from
# the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(PRACH_SDC)
unset_case_analysis [get_ports scan_en]

# Leave the setup of scan_en to the shift mode
# scan_en is free here only so that shift paths get hold repair. Its setup
# paths now count from the tree's mean arrival, and the bound on crossings
# to reg_clk stops them, though no sign-off mode times scan_en as data.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper

# Balance the memories again on the repaired tree, and mend what that moved
::prach_balance_macros 3
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree, the memory clock pins and the store read path
estimate_parasitics -placement
file mkdir [file dirname $::env(CLOCK_REPORT)]
prach_clock_report $::env(CLOCK_REPORT) "after the tree, placement parasitics"
