# Final layout targets

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
puts "targets: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "targets: pass $text"
  } else {
    puts "targets: FAIL $text"
    incr failures
  }
}

# Add up cells, taps and macros, and count SLVT cells
set area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * $to_um * [$master getHeight] * $to_um}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}

# Report utilization of the core
# The outline was fixed at RTL freeze for 53% of the placed area, and the
# clock tree and the hold buffers add to it after placement.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * $to_um * [$core dy] * $to_um}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "targets: utilization %.2f%%, %.1f um2 of cells, taps and macros in a core of %.1f um2" $utilization $area $core_area]

# Check the outline against the one fixed at RTL freeze
set die [$block getDieArea]
set width [expr {[$die dx] * $to_um}]
set height [expr {[$die dy] * $to_um}]
set ratio [expr {$width / $height}]
lassign $::env(FROZEN_DIE) frozen_width frozen_height
result [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] \
  [format "outline %.3f um east-west by %.3f um north-south (frozen %.3f by %.3f)" $width $height $frozen_width $frozen_height]
result [expr {abs($ratio - 1.6) <= 0.016}] \
  [format "outline ratio %.3f (target 1.6 within 1%%)" $ratio]

# Check the SLVT share
set share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
result [expr {$cells > 0 && $share <= 25.0}] \
  [format "SLVT %d of %d cells, %.1f%% (target at most 25%%)" $slvt_cells $cells $share]

# Check that the mesh stands on M8 and M9
foreach net {VDD VSS} {
  set straps {M8 0 M9 0}
  set db_net [$block findNet $net]
  if {$db_net ne "NULL"} {
    foreach swire [$db_net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {[dict exists $straps $layer] && max([$wire dx], [$wire dy]) * $to_um > 10.0} {
          dict incr straps $layer
        }
      }
    }
  }
  result [expr {[dict get $straps M8] > 0 && [dict get $straps M9] > 0}] \
    "$net has [dict get $straps M8] straps on M8 and [dict get $straps M9] on M9"
}

if {$failures} {
  puts "targets: FAIL $failures targets missed"
  exit 1
}
puts "targets: PASS every target met"
