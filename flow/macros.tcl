# Macro placement, halos and channel blockages

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] * $to_um}]
set core_right [expr {[$core xMax] * $to_um}]
set core_bottom [expr {[$core yMin] * $to_um}]
set core_top [expr {[$core yMax] * $to_um}]
set site_width 0.054
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Sort a list of instances by the last index in their names
proc by_index {insts} {
  set keyed {}
  foreach inst $insts {
    set index 0
    regexp {.*\[([0-9]+)\]} [$inst getName] -> index
    lappend keyed [list $index [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}
}

# Find the memories by master and by the unit that holds them
set store {}
set accumulator {}
set profile {}
set delay_lines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -- $master {
    fakeram_256x128 {
      if {[string match -nocase *accum* $name]} {
        lappend accumulator $inst
      } elseif {[string match -nocase *store* $name]} {
        lappend store $inst
      } elseif {[string match -nocase *profile* $name] || [string match -nocase *detector* $name]} {
        lappend profile $inst
      } else {
        error "macros: $name belongs to no known unit"
      }
    }
    fakeram_256x64 {
      dict set delay_lines 0 $inst
    }
    fakeram7_128x64 {
      dict set delay_lines 1 $inst
    }
    fakeregfile_64x64 {
      dict set delay_lines 2 $inst
    }
  }
}
if {[llength $store] != 8 || [llength $accumulator] != 2 || [llength $profile] != 1 || [dict size $delay_lines] != 3} {
  error "macros: found [llength $store] store, [llength $accumulator] accumulator, [llength $profile] profile and [dict size $delay_lines] delay-line memories, not 8, 2, 1 and 3"
}

# Width rounded up to whole sites, so that abutting macros stay on the grid
proc width_of {inst} {
  global to_um site_width
  expr {ceil([[$inst getMaster] getWidth] * $to_um / $site_width - 1e-6) * $site_width}
}

proc height_of {inst} {
  global to_um
  expr {[[$inst getMaster] getHeight] * $to_um}
}

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Place one macro and record its keep-out
# The memories' pins sit on M4 tracks only when the macro's origin is on
# the 0.048 um M4 pitch, so y snaps to that pitch rather than to the rows.
# Otherwise the router finds no access point on any macro pin (DRT-0073).
proc place {inst x y orient {on_sites 1}} {
  global site_width core_left
  set track_pitch 0.048
  if {$on_sites} {
    set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
  }
  set x [format %.3f $x]
  set y [format %.3f [snap $y $track_pitch]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %-10s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Row along the north edge
# The banks stand in facing pairs, the left one mirrored so that both pin
# edges meet in one channel. Backs of neighbouring pairs abut. The profile
# closes the row at the east corner, facing its own channel.
set row [concat [by_index $accumulator] [by_index $store] $profile]
set row_width 0.0
foreach inst $row {
  set row_width [expr {$row_width + [width_of $inst]}]
}
set channels 6
set channel [expr {floor(($core_right - $core_left - $row_width) / $channels / $site_width) * $site_width}]
if {$channel - 2 * $halo_x < 14.0} {
  error "macros: channels of [format %.2f $channel] um leave rows under 14 um, which get no taps"
}
set row_y [expr {$core_top - [height_of [lindex $row 0]]}]
set x $core_left
set channel_boxes {}
for {set pair 0} {$pair < 5} {incr pair} {
  set left [lindex $row [expr {2 * $pair}]]
  set right [lindex $row [expr {2 * $pair + 1}]]
  place $left $x $row_y MY [expr {$pair == 0}]
  set x [expr {$x + [width_of $left]}]
  lappend channel_boxes [list $x $row_y [expr {$x + $channel}] $core_top]
  set x [expr {$x + $channel}]
  place $right $x $row_y R0
  set x [expr {[[$right getBBox] xMax] * $to_um}]
}
lappend channel_boxes [list $x $row_y [expr {$x + $channel}] $core_top]
set profile_x [expr {$core_right - [width_of $profile]}]
place $profile $profile_x $row_y R0

# Column of delay lines at the east edge below the profile
# Each faces west into the transform engine. Where the column would run
# out of the core, it goes on in a second column to the west, one channel
# apart.
set column_right $core_right
set column_top [expr {$row_y - 2 * $halo_y}]
set y $column_top
set column_width 0.0

# Count the VDD stripes of a memory that lie clear of the M8 straps
# The M8 straps of both nets repeat every 2.7 um, VSS centred on the core's
# south edge and VDD 0.81 um above it. A memory stripe within 0.3 um of a
# strap centre gets no stack to M9, or one short array to a VDD strap.
proc clear_stripes {inst bottom} {
  global to_um core_bottom supply_pitch
  set count 0
  foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M4"} {
        continue
      }
      set centre [expr {$bottom + ([$box yMin] + [$box yMax]) / 2.0 * $to_um}]
      set clear 1
      foreach offset {0.0 0.81} {
        set phase [expr {fmod($centre - $core_bottom - $offset + 10 * $supply_pitch, $supply_pitch)}]
        if {min($phase, $supply_pitch - $phase) < 0.3} {
          set clear 0
        }
      }
      incr count $clear
    }
  }
  return $count
}

# Align the column on its west side
set supply_pitch 2.7
set widest 0.0
foreach key {0 1 2} {
  set widest [expr {max($widest, [width_of [dict get $delay_lines $key]])}]
}
foreach key {0 1 2} {
  set inst [dict get $delay_lines $key]
  set bottom [expr {$y - [height_of $inst]}]
  if {$bottom < $core_bottom} {
    set next_right [expr {$column_right - $column_width - $channel}]
    lappend channel_boxes [list $next_right $core_bottom [expr {$column_right - $column_width}] $column_top]
    set column_right $next_right
    set column_width 0.0
    set y $column_top
    set bottom [expr {$y - [height_of $inst]}]
  }
  set x [expr {$column_right - $widest}]

  # Stand the register file between a VDD and a VSS bump column
  # It draws about 7.6 mW in 234 um2 in the drop analysis, the densest load
  # of the block. The SoC's bump columns alternate VDD and VSS every 25 um,
  # centred on the die (integration notes, Power), and the column of delay
  # lines lies under a VSS column, 25 um east of the last VDD one. There
  # the file's VDD current ran 17 to 25 um east along 0.4 um M8 straps, and
  # its drop was 3.1% at the slow corner. Midway between the two columns
  # both nets feed it from about 12 um away. Its east side keeps 16 um of
  # rows to the core edge, so that they get taps.
  if {$key == 2} {
    set die [$block getDieArea]
    set die_width [expr {([$die xMax] - [$die xMin]) * $to_um}]
    set bump_columns [expr {int(($die_width - 16.0) / 25.0) + 1}]
    set first_column [expr {[$die xMin] * $to_um + ($die_width - ($bump_columns - 1) * 25.0) / 2.0}]
    set vdd_column [expr {$first_column + floor(($x - $first_column) / 50.0) * 50.0}]
    set middle [expr {$vdd_column + 12.5}]

    # Centre it on a VDD strap of M9
    # The drop analysis feeds a memory at the middle of each supply stripe,
    # so a middle under a VSS strap sends the VDD current 1.2 to 3.8 um
    # along 0.096 um M4 to the nearest stack. The M9 straps of each net
    # repeat every 2.7 um from the core's west edge, VDD first.
    set strap [expr {$core_left + floor(($middle - $core_left) / $supply_pitch) * $supply_pitch}]
    while {$core_right - $strap - [width_of $inst] / 2.0 - $halo_x < 16.0} {
      set strap [expr {$strap - $supply_pitch}]
    }
    set x [expr {$strap - [width_of $inst] / 2.0}]

    # Lower it to where most of its VDD stripes are clear of M8
    # Only those get a stack at each VDD strap of M9. In the plain position
    # 7 of its 18 stripes were.
    set track_pitch 0.048
    set best [clear_stripes $inst $bottom]
    set best_bottom $bottom
    for {set step 1} {$step * $track_pitch < $supply_pitch} {incr step} {
      set trial [expr {$bottom - $step * $track_pitch}]
      set count [clear_stripes $inst $trial]
      if {$count > $best} {
        set best $count
        set best_bottom $trial
      }
    }
    set bottom $best_bottom
    puts "macros: [$inst getName] has $best VDD stripes clear of the M8 straps"
  }
  place $inst $x $bottom R0
  set column_width [expr {max($column_width, [width_of $inst])}]
  set y [expr {$bottom - 2 * $halo_y}]
}

# Keep cells out of a halo round each macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo_dx [expr {round($halo_x / $to_um)}]
  set halo_dy [expr {round($halo_y / $to_um)}]
  set x1 [expr {max([$box xMin] - $halo_dx, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo_dy, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo_dx, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo_dy, [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Leave the pin channels to repair and hold buffers
# Global placement puts no logic in a soft blockage, but buffers may be
# legalized there, next to the macro pins that they serve.
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round(($x1 + $halo_x) / $to_um)}] [expr {round($y1 / $to_um)}] [expr {round(($x2 - $halo_x) / $to_um)}] [expr {round($y2 / $to_um)}]]
  $blockage setSoft
}
puts "macros: [llength $channel_boxes] channels of [format %.3f $channel] um with soft blockages"
