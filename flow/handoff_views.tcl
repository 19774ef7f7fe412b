# Hand-off views of the routed layout

source $::env(PRACH_ROOT)/flow/read_layout.tcl
set out $::env(HANDOFF_DIR)
set corner $::env(LAYOUT_CORNER)

# Write the constraints of one mode as timed on this layout
if {[info exists ::env(HANDOFF_MODE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out/prach.$::env(HANDOFF_MODE).sdc
  puts "handoff: constraints of $::env(HANDOFF_MODE) in $out/prach.$::env(HANDOFF_MODE).sdc"
  exit
}

# Extract this corner's parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/prach_$corner.spef

# Write the timing view from constraints without a driving cell, which the
# model would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name prach_$corner $out/prach_$corner.lib
puts "handoff: parasitics and timing view of $corner in $out"

# Write the abstract once, with the pins where the layout has them
if {[info exists ::env(HANDOFF_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $out/prach.lef
  puts "handoff: abstract in $out/prach.lef"
}
