# Clock tree figures of the routed layout at one corner

source $::env(PRACH_ROOT)/flow/read_layout.tcl

# Time the tree as sign-off does, with extracted wires and the functional
# constraints read after the tree
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PRACH_SDC)
set_propagated_clock [all_clocks]

source $::env(PRACH_ROOT)/flow/clock_figures.tcl
prach_clock_report $::env(CLOCK_REPORT) "of the routed layout at $::env(LAYOUT_CORNER), extracted parasitics"

# Add the slacks of this corner for the run records
set stream [open $::env(CLOCK_REPORT) a]
puts $stream "\nSlack at $::env(LAYOUT_CORNER) in the functional mode"
foreach {label command} {"worst setup slack" {report_worst_slack -max -digits 1} "setup TNS" {report_tns -max -digits 1} "worst hold slack" {report_worst_slack -min -digits 1}} {
  with_output_to_variable text $command
  puts $stream "  $label: [string trim $text]"
}
close $stream
