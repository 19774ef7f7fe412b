# Placed timing at the slow corner

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set out $::env(TIMING_REPORT)
report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew} >> $out
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out

# Count failing setup endpoints by unit, the first part of the register name
with_output_to_variable ends {report_checks -path_delay max -format end -group_path_count 100000 -slack_max 0 -digits 1}
set units {}
set worst {}
foreach line [split $ends "\n"] {
  if {[regexp {^([^./\[ ]+)\S*\s.*\s(-[0-9.]+) \(VIOLATED\)} $line -> unit slack]} {
    dict incr units $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
  }
}
set stream [open $out a]
puts $stream "\nFailing setup endpoints by unit"
dict for {unit count} $units {
  puts $stream [format "%-32s %6d  worst %8.1f ps" $unit $count [dict get $worst $unit]]
}
close $stream
# Count cells by threshold voltage
set flavors {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
  dict incr flavors $flavor
  incr cells
}
set stream [open $out a]
puts $stream "\nCells by threshold voltage, taps aside"
dict for {flavor count} $flavors {
  puts $stream [format "%-4s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $stream

puts "timing: [join [lrange [split [exec head -3 $out] "\n"] 0 2] {, }]"
