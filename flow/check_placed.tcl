# Checks and hand-off after detailed placement

source $::env(PRACH_ROOT)/flow/checks.tcl

check_placement -verbose
prach_check_constraints place
prach_check_macros place

# Check that scan_en drives a buffer tree, not every scan flop
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [llength [$scan_enable getITerms]]
if {$loads > 64} {
  error "place: scan_en drives $loads pins directly"
}
puts "place: scan_en drives $loads pins"

# Write the placed layout and netlist for the checks that follow
set out_dir $::env(FLOW_BUILD)/results/place
file mkdir $out_dir
write_def $out_dir/prach.def
write_verilog -remove_cells {TAPCELL*} $out_dir/prach.v
