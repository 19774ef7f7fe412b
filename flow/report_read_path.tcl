# Store read path of the routed layout

source $::env(PRACH_ROOT)/flow/read_layout.tcl

# Time the layout as sign-off does, with extracted wires and the functional
# constraints read after the tree
read_spef $::env(READ_PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PRACH_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Find the ten banks and the registers on either side of them
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {^u_(store|accumulator)\.} [$inst getName]]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set data_registers [get_cells u_store.read_data*]
set address_registers [get_cells {u_store.read_address_q* u_store.read_enable_q*}]
if {[llength $banks] != 10 || [llength $data_registers] != 32 || [llength $address_registers] != 18} {
  error "read path: found [llength $banks] banks, [llength $data_registers] data and [llength $address_registers] address registers, not 10, 32 and 18"
}
puts "read path: [llength $banks] banks, [llength $data_registers] data registers, [llength $address_registers] address registers"

# Walk the data part of a path: its cells between the two registers, the
# nets that it drives, their routed length and the distance between pins
proc path_figures {path_end} {
  global to_um
  set pins [lreverse [[$path_end path] pins]]
  set start [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [$path_end startpoint]]]
  set pins [lrange $pins $start end]
  set ends [list [get_full_name [[lindex $pins 0] instance]] [get_full_name [[lindex $pins end] instance]]]
  set cells {}
  set buffers 0
  set wire 0.0
  set span 0.0
  set driver ""
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    if {[$pin is_driver]} {
      set routed [[$iterm getNet] getWire]
      if {$routed eq "NULL"} {
        error "read path: net [[$iterm getNet] getName] has no routed wire"
      }
      set wire [expr {$wire + [$routed getLength] * $to_um}]
      set driver [list $x $y]
      set cell [$pin instance]
      if {[get_full_name $cell] ni $ends} {
        lappend cells "[get_full_name $cell] ([get_property $cell ref_name])"
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          incr buffers
        }
      }
    } elseif {$driver ne ""} {
      lassign $driver driver_x driver_y
      set span [expr {$span + (abs($x - $driver_x) + abs($y - $driver_y)) * $to_um}]
    }
  }
  dict create slack [expr {[$path_end slack] * 1e12}] \
    levels [expr {[llength $cells] - $buffers}] buffers $buffers \
    start [get_full_name [$path_end startpoint]] end [get_full_name [$path_end pin]] \
    cells $cells wire $wire span $span
}

# Write one line a bank for the worst path of a group, and the worst of them
proc report_group {stream title paths} {
  puts $stream "\n$title\n"
  puts $stream [format "%-40s %9s %7s %8s %8s %8s  %s" bank "slack ps" levels buffers "wire um" "span um" endpoint]
  set worst ""
  foreach {bank path_end} $paths {
    set figures [path_figures $path_end]
    puts $stream [format "%-40s %9.1f %7d %8d %8.1f %8.1f  %s" [get_full_name [get_cells $bank]] [dict get $figures slack] \
      [dict get $figures levels] [dict get $figures buffers] [dict get $figures wire] [dict get $figures span] [dict get $figures end]]
    if {$worst eq "" || [dict get $figures slack] < [dict get $worst slack]} {
      set worst $figures
      set worst_end $path_end
    }
  }
  puts $stream "\nWorst path: [dict get $worst start] to [dict get $worst end], slack [format %.1f [dict get $worst slack]] ps"
  puts $stream "Cells between the registers:"
  foreach cell [dict get $worst cells] {
    puts $stream "  $cell"
  }
  puts $stream ""
  with_output_to_variable text {report_checks -path_delay max -from [$worst_end startpoint] -to [$worst_end pin] -fields {slew cap fanout} -digits 1}
  puts $stream $text
  puts "read path: $title, worst slack [format %.1f [dict get $worst slack]] ps"
}

# Open the report with its terms
set stream [open $::env(READ_PATH_REPORT) w]
puts $stream "Store read path of $::env(LAYOUT_DEF)"
puts $stream "Corner $::env(LAYOUT_CORNER), extracted parasitics, functional constraints, setup"
puts $stream "Levels count the logic cells between the launching bank or register and the capturing one,"
puts $stream "and buffers the buffers and inverters among them."
puts $stream "Wire is the routed length of every net that the path drives, branches included."
puts $stream "Span is the sum of the Manhattan distances from each driver to the next pin of the path."
with_output_to_variable text {report_worst_slack -max -digits 1}
puts $stream "Worst setup slack of the block: [lindex $text end] ps"

# Time each bank through the select to the data register
set paths {}
foreach bank $banks {
  set ends [find_timing_paths -path_delay max -from [get_cells $bank] -to $data_registers -group_path_count 1 -endpoint_path_count 1]
  lappend paths $bank [lindex $ends 0]
}
report_group $stream "Read data, bank to data register" $paths

# Time the address and enable registers to each bank's control pins
set paths {}
foreach bank $banks {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $bank] -filter "direction == input"] {
    if {[regexp {^(addr_in|ce_in|we_in)} [get_property $pin lib_pin_name]]} {
      lappend inputs $pin
    }
  }
  set ends [find_timing_paths -path_delay max -from $address_registers -to $inputs -group_path_count 1 -endpoint_path_count 1]
  lappend paths $bank [lindex $ends 0]
}
report_group $stream "Address register to bank" $paths

close $stream
puts "read path: report in $::env(READ_PATH_REPORT)"
