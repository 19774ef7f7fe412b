# Timing repair after the clock tree

# Read the SDC again with the tree built, so that port delays count from
# the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(PRACH_SDC)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
