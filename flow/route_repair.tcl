# Reroute the nets at the router's last markers

# Take the wires off every net with a pin near a marker and route again,
# for up to three rounds, each with its own seed. From the second round on,
# the cells under a marker also move to the nearest free sites in their row,
# since the same wires in the same place fail again. The router keeps all
# other wires and moves them only to make way.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]

# Move a cell to the nearest free place in its row, up to ten sites away
proc ::prach_nudge {inst site} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set width [$box dx]
  set reach [expr {10 * $site + $width}]
  set taken {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
      continue
    }
    lappend taken [list [$other_box xMin] [$other_box xMax]]
  }
  lassign [$inst getLocation] x y
  foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set left [expr {[$box xMin] + $step * $site}]
    set right [expr {$left + $width}]
    set free 1
    foreach span $taken {
      if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setLocation [expr {$x + $step * $site}] $y
      puts "route_repair: [$inst getName] moved by $step sites"
      return 1
    }
  }
  return 0
}
for {set round 1} {$round <= 3} {incr round} {
  set boxes {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * [$block getDbUnitsPerMicron])}}]
    }
  }
  close $stream
  if {![llength $boxes]} {
    puts "route_repair: no marker left"
    break
  }

  # Collect the signal nets of the cells near each marker, and move the
  # cells right under it after the first round
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2
      if {[$box xMax] < $x1 - $margin || [$box xMin] > $x2 + $margin || [$box yMax] < $y1 - $margin || [$box yMin] > $y2 + $margin} {
        continue
      }
      if {$round > 1 && ![[$inst getMaster] isBlock] && [$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        ::prach_nudge $inst $site
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route_repair: round $round, [llength $boxes] markers, [dict size $nets] nets routed again"
  detailed_route -output_drc $report -or_seed $round -verbose 1
}
