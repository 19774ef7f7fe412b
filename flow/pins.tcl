# Pin placement

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the bits of a bus, least significant first
proc bus_bits {block bus} {
  set bits {}
  for {set index 0} {[$block findBTerm "$bus\[$index\]"] ne "NULL"} {incr index} {
    lappend bits "$bus\[$index\]"
  }
  if {![llength $bits]} {
    error "pins: no port of the bus $bus"
  }
  return $bits
}

# Find single ports
proc scalar_port {block name} {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
  return $name
}

# Order the south edge as the stream fabric does
# Stream 0 is westmost, I before Q and LSB first, then the handshakes,
# strobes and the report stream.
set south [bus_bits $block sample_tdata]
foreach name {sample_tvalid sample_tready strobe_subframe strobe_slot report_tvalid report_tready report_tlast} {
  lappend south [scalar_port $block $name]
}
lappend south {*}[bus_bits $block report_tdata]

# Order the west edge from north to south
# The register port is nearest the register file, then clocks and resets,
# then scan.
set west {}
foreach name {reg_req reg_write} {
  lappend west [scalar_port $block $name]
}
lappend west {*}[bus_bits $block reg_addr] {*}[bus_bits $block reg_wdata]
lappend west [scalar_port $block reg_ack]
lappend west {*}[bus_bits $block reg_rdata]
foreach name {reg_clk reg_rst_n clk rst_n test_mode scan_en} {
  lappend west [scalar_port $block $name]
}
lappend west {*}[bus_bits $block scan_in] {*}[bus_bits $block scan_out]

# Check that every port has one place
set placed [concat $south $west]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] belongs to no edge"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "pins: a port is listed twice"
}

# Spread the south pins over the core width on M5
set south_first [expr {[$core xMin] * $to_um + 2.0}]
set south_last [expr {[$core xMax] * $to_um - 2.0}]
set south_step [expr {($south_last - $south_first) / ([llength $south] - 1)}]
set y [expr {[$die yMin] * $to_um}]
set index 0
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list [expr {$south_first + $index * $south_step}] $y] -force_to_die_boundary
  incr index
}
puts "pins: [llength $south] pins on the south edge, [format %.3f $south_step] um apart"

# Spread the west pins below the north macro row on M4
set row_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] * $to_um}]
set west_first [expr {[$core yMax] * $to_um - $row_height - 4.0}]
set west_last [expr {[$core yMin] * $to_um + 4.0}]
set west_step [expr {($west_first - $west_last) / ([llength $west] - 1)}]
set x [expr {[$die xMin] * $to_um}]
set index 0
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list $x [expr {$west_first - $index * $west_step}]] -force_to_die_boundary
  incr index
}
puts "pins: [llength $west] pins on the west edge, [format %.3f $west_step] um apart"
