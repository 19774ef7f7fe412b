# Via stacks along the rails under the M8 straps

# Each M8 strap lies over a rail of its own net, and the grid joins the two
# with a single short stack, because a stack along the whole overlap lays
# strips on M3 to M7. The grid also leaves out the rail's stacks to M9 there,
# since M8 covers the crossings. Such a rail was fed at one point and dropped
# 94% at its far end. The stack is repeated here at every crossing with an M9
# strap of the same net.
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc prach_box_name {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL"} {
    return [$via getName]
  }
  [$box getTechVia] getName
}

set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m9_centres {}
  set m8_boxes {}
  set m2_boxes {}
  set stacks {}
  set vias_at {}

  # Gather straps, rails and vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        dict lappend vias_at "$x $y" $box
        if {[string match VIA23_1_4_* [prach_box_name $box]]} {
          lappend stacks [list $x $y]
        }
        continue
      }
      switch [[$box getTechLayer] getName] {
        M9 {
          if {[$box getDY] > 10 * [$box getDX]} {
            lappend m9_centres [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
        M8 {
          lappend m8_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        M2 {
          lappend m2_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set m9_centres [lsort -integer -unique $m9_centres]

  # Repeat each rail stack at the M9 crossings of its strap
  foreach stack $stacks {
    lassign $stack x y
    set strap {}
    foreach box $m8_boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set strap $box
        break
      }
    }
    if {$strap eq {}} {
      error "rail_vias: the $net_name stack at ([expr {$x * $to_um}], [expr {$y * $to_um}]) is under no M8 strap"
    }
    lassign $strap x1 y1 x2 y2
    set members [dict get $vias_at "$x $y"]
    set margin [expr {int(1.0 / $to_um)}]
    foreach centre $m9_centres {
      if {$centre < $x1 + $margin || $centre > $x2 - $margin || abs($centre - $x) < 2 * $margin} {
        continue
      }
      set on_rail 0
      foreach box $m2_boxes {
        lassign $box rx1 ry1 rx2 ry2
        if {$centre - $margin >= $rx1 && $centre + $margin <= $rx2 && $y >= $ry1 && $y <= $ry2} {
          set on_rail 1
          break
        }
      }
      if {!$on_rail} {
        continue
      }
      foreach box $members {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        odb::dbSBox_create [$box getSWire] $via $centre $y STRIPE
      }
      incr added
    }
  }
  puts "rail_vias: $net_name has [llength $stacks] rails under M8 straps"
}
puts "rail_vias: $added stacks added at M9 crossings"
if {$added == 0} {
  error "rail_vias: no stack added"
}
