# Via stacks along the rails under the M8 straps

# Each M8 strap lies over a rail of its own net, and the grid joins the two
# with a single short stack, because a stack along the whole overlap lays
# strips on M3 to M7. The grid also leaves out the rail's stacks to M9 there,
# since M8 covers the crossings. Such a rail was fed at one point and dropped
# 94% at its far end. Here each such rail gets a stack up to M8 beside every
# crossing with an M9 strap of the same net, 1.35 um east of it, midway to
# the other net's strap.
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
set placed {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m9_centres {}
  set m8_boxes {}
  set m2_boxes {}
  set vias_at {}
  set fills_at {}
  set starts {}

  # Gather straps, rails and vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        # Leave out the rail's own via array to M1, which shares the point
        lassign [$box getViaXY] x y
        if {[string match via1_2_* [prach_box_name $box]]} {
          continue
        }
        dict lappend vias_at "$x $y" $box
        if {[string match VIA23_* [prach_box_name $box]]} {
          lappend starts [list $x $y]
        }
        continue
      }
      if {[$box getWireShapeType] eq "DRCFILL"} {
        dict lappend fills_at "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" $box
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

  # Tell the rail stacks to M8 from those to M9, whose M7 to M8 via is as
  # wide as an M9 strap
  set stacks {}
  foreach start $starts {
    set to_m9 0
    foreach box [dict get $vias_at $start] {
      if {[string match via7_8_800_* [prach_box_name $box]]} {
        set to_m9 1
      }
    }
    if {!$to_m9} {
      lappend stacks $start
    } elseif {![info exists template]} {
      set template $start
    }
  }
  set starts {}

  # Take a stack from a rail to an M9 strap as the pattern, up to M8
  # The pattern keeps the fill that the grid lays over the pads, without which
  # the router marks those on M5 and M6 as shapes that are not rectangles.
  if {![info exists template]} {
    error "rail_vias: $net_name has no stack from a rail to M9"
  }
  set template_vias {}
  foreach box [dict get $vias_at $template] {
    if {![string match via8_9_* [prach_box_name $box]]} {
      lappend template_vias $box
    }
  }
  lassign $template template_x template_y
  set template_fills {}
  if {[dict exists $fills_at $template]} {
    set template_fills [dict get $fills_at $template]
  }
  if {[llength $template_fills] == 0} {
    error "rail_vias: the $net_name pattern stack has no fill shapes"
  }
  unset template

  # Add stacks along each such rail beside the M9 crossings of its strap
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

    # Keep to the rail of this stack, since the straps run on over the
    # memories and one strap lies over several rails in a row
    set rail {}
    foreach box $m2_boxes {
      lassign $box rx1 ry1 rx2 ry2
      if {$x >= $rx1 && $x <= $rx2 && $y >= $ry1 && $y <= $ry2} {
        set rail $box
        break
      }
    }
    if {$rail eq {}} {
      error "rail_vias: the $net_name stack at ([expr {$x * $to_um}], [expr {$y * $to_um}]) is on no rail"
    }
    lassign $rail rx1 ry1 rx2 ry2
    set margin [expr {int(1.0 / $to_um)}]
    set offset [expr {int(1.35 / $to_um)}]
    foreach strap_centre $m9_centres {
      set centre [expr {$strap_centre + $offset}]
      if {$centre < max($x1, $rx1) + $margin || $centre > min($x2, $rx2) - $margin || abs($centre - $x) < 2 * $margin} {
        continue
      }
      if {[dict exists $placed "$centre $y"]} {
        continue
      }
      dict set placed "$centre $y" 1
      foreach box $template_vias {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        odb::dbSBox_create [$box getSWire] $via $centre $y STRIPE
      }
      foreach box $template_fills {
        set dx [expr {$centre - $template_x}]
        set dy [expr {$y - $template_y}]
        odb::dbSBox_create [$box getSWire] [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] DRCFILL
      }
      incr added
    }
  }
  puts "rail_vias: $net_name has [llength $stacks] rails under M8 straps"
}
puts "rail_vias: $added stacks added beside M9 crossings"
if {$added == 0} {
  error "rail_vias: no stack added"
}
