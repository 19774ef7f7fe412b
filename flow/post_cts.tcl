# Memory clocks and timing repair after the clock tree

# Buffer the long wires into clock gates
# The tree builder drives a gate with a large branch from a high level, up
# to 100 um away, which left 80 ps of slew at its clock pin at TT. A buffer
# halfway along the wire cuts the slew at both ends. Buffering every long
# clock wire instead spread the registers' arrivals to 124 ps.
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) * $to_um}]
  if {$distance > $::env(CLOCK_WIRE_MAX)} {
    set middle [list [expr {($gate_x + $driver_x) / 2 * $to_um}] [expr {($gate_y + $driver_y) / 2 * $to_um}]]
    insert_buffer -buffer_cell $::env(MACRO_CLOCK_TAP) -load_pins [get_pins "[$inst getName]/CLK"] \
      -location $middle -buffer_name gate_clock_buffer -net_name gate_clock
    puts [format "post_cts: %s buffered halfway along %.1f um" [$inst getName] $distance]
  }
}

source $::env(PRACH_ROOT)/flow/macro_clocks.tcl
source $::env(PRACH_ROOT)/flow/scan_restitch.tcl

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

# Add hold margin at the memories
# The memories have only a typical view, and a store bank's write data
# missed hold at FF by 18 ps more than the flow's estimate, while registers
# stayed within the flow-wide margin. Extra hold uncertainty at the memory
# clock pins gives their inputs the margin, so that the scan links between
# registers do not all take a hold buffer for it.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name == clk || name == wclk || name == rclk"]
set_clock_uncertainty -hold [expr {$::clk_hold_uncertainty + $::env(MEMORY_HOLD_MARGIN)}] $memory_clock_pins
puts "post_cts: [llength $memory_clock_pins] memory clock pins get $::env(MEMORY_HOLD_MARGIN) ps of extra hold margin"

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
