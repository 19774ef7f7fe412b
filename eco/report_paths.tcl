# Timing of the paths that the refused-arm ECO touches

source $::env(PRACH_ROOT)/flow/read_layout.tcl

# Time the layout as sign-off does, with extracted wires and the functional
# constraints read after the tree
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Give the worst setup and hold slack over a set of pins
proc worst {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# Report the registers whose next state the ECO changes or whose inputs it gates
set corner $::env(LAYOUT_CORNER)
puts "paths: corner $corner, layout $::env(LAYOUT_DEF)"
puts [format "%-36s %5s %9s %9s" group pins setup hold]
foreach {label pattern} {
  "LTE overrun counter" u_scheduler.lte_overruns*
  "NR overrun counter" u_scheduler.nr_overruns*
  "header overrun counts" u_scheduler.pending_overruns*
  "LTE configuration copy" u_scheduler.lte_copy*
  "NR configuration copy" u_scheduler.nr_copy*
  "occasion timing" {u_scheduler.lte_waiting* u_scheduler.lte_index* u_scheduler.nr_remaining* u_scheduler.nr_index* u_scheduler.nr_next* u_scheduler.nr_count*}
  "job states" u_scheduler.job_state*
} {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "name == D"]
  if {![llength $pins]} {
    error "paths: no register matches $pattern"
  }
  lassign [worst $pins] setup hold
  puts [format "%-36s %5d %9.1f %9.1f" $label [llength $pins] $setup $hold]
}

# Report the worst path through a new cell, where the layout has any
set new_outputs [get_pins -quiet eco_*_cell/Y]
if {[llength $new_outputs]} {
  lassign [worst $new_outputs] setup hold
  puts [format "%-36s %5d %9.1f %9.1f" "through the new cells" [llength $new_outputs] $setup $hold]
  report_checks -path_delay max -through $new_outputs -format full -digits 1
  report_checks -path_delay min -through $new_outputs -format full -digits 1
}
