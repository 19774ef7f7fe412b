# Hand-off views of the routed layout

set step $::env(HANDOFF_STEP)

# Compare the corners of the timing views
# A view written in a session with several corners loaded carries the slow
# clock-to-output. The first entry of the arc from clk to report_tvalid
# must fall from each corner to the next, in the order given.
if {$step eq "compare"} {
  set previous ""
  foreach {corner lib} $::env(HANDOFF_LIBS) {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set start [string first {pin("report_tvalid")} $text]
    set end [string first "\n    pin(" $text $start+1]
    set pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {$start < 0 || ![regexp {related_pin : "clk";.*?values\("([0-9.]+),} $pin -> delay]} {
      puts "handoff: FAIL no arc from clk to report_tvalid in $lib"
      exit 1
    }
    puts "handoff: clk to report_tvalid $delay ps in the $corner view"
    if {$previous ne "" && $delay >= $previous} {
      puts "handoff: FAIL the $corner view is no faster than the one before it"
      exit 1
    }
    set previous $delay
  }
  exit
}

source $::env(PRACH_ROOT)/flow/read_layout.tcl

# Abstract
# Stop if the abstract lacks VDD or VSS on M9, where the top feeds the
# straps from above.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  set stream [open $::env(HANDOFF_LEF)]
  set text [read $stream]
  close $stream
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $net\n(.*)\n  END $net\n" $text -> pin]
        || ![string match "*USE $use ;*" $pin] || ![regexp {LAYER M9 ;\s+RECT} $pin]} {
      puts "handoff: FAIL the abstract has no $use pin $net on M9"
      exit 1
    }
    puts "handoff: abstract pin $net on M9"
  }
  exit
}

# Parasitics
# ASAP7 has one set of extraction rules for every corner.
set spef $::env(HANDOFF_SPEF)
if {$step eq "corner"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Constraints after the tree
# The SDC picks the reference pins of the port delays from the arrivals on
# these parasitics. Read the parasitics again after it, because the timer
# does not apply the SDC's later loads to nets it has already reduced.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Constraints of one mode as timed at this corner
if {$step eq "mode"} {
  write_sdc $::env(HANDOFF_CONSTRAINTS)
  puts "handoff: constraints of $::env(HANDOFF_MODE) as timed at $corner"
  exit
}

# Timing view of this corner alone
# Its SDC has no driving cell, which the model would count into every arc.
write_timing_model -library_name prach_$corner $::env(HANDOFF_LIB)

# Report the path to report_tvalid for the log
report_checks -path_delay max -to [get_ports report_tvalid] -format end
puts "handoff: timing view and parasitics of $corner"
