# Memory clock pins on the register tree

source $::env(PRACH_ROOT)/flow/clock_figures.tcl

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set offset $::env(MACRO_CLOCK_OFFSET)
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "macro_clocks: no cell $::env(MACRO_CLOCK_BUFFER)"
}

# Find the net one cell nearer the root, through a buffer or a clock gate
proc ::prach_parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set net "NULL"
  switch -glob -- [[$inst getMaster] getName] {
    BUF* {
      set net [[$inst findITerm A] getNet]
    }
    ICG* {
      set net [[$inst findITerm CLK] getNet]
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# Collect the nets of the tree below a net, through buffers only
proc ::prach_tree_nets {root} {
  set found [dict create [$root getName] $root]
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && ![dict exists $found [$output getName]]} {
          dict set found [$output getName] $output
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

# Hang a memory's buffers on a level of its chain: 0 is the net of its
# capture registers, higher levels are nearer the root, and each level
# below 0 puts one more buffer in series beside the pin. A tap buffer beside
# the driver of the chosen net drives the long wire to the pin channel.
proc ::prach_set_level {plan_name level} {
  upvar $plan_name plan
  set block [ord::get_db_block]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set wanted [expr {max(0, -$level)}]
  set delays [dict get $plan delays]

  # Take every input off and drop the delay buffers that are not wanted
  [[dict get $plan buffer] findITerm A] disconnect
  [[dict get $plan tap] findITerm A] disconnect
  foreach delay $delays {
    [$delay findITerm A] disconnect
  }
  while {[llength $delays] > $wanted} {
    set delay [lindex $delays end]
    set net [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    set delays [lrange $delays 0 end-1]
  }

  # Add delay buffers one row apart below the memory's buffer
  while {[llength $delays] < $wanted} {
    set count [llength $delays]
    set name "macro_clock_delay_[dict get $plan index]_$count"
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_DELAY)] $name]
    set y [expr {[dict get $plan y] - 0.27 * ($count + 1)}]
    $delay setLocation [expr {round([dict get $plan x] / $to_um)}] [expr {round($y / $to_um)}]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    lappend delays $delay
  }

  # Move the tap buffer beside the driver of the chosen net
  set tap_net [lindex [dict get $plan chain] [expr {max(0, $level)}]]
  set tap [dict get $plan tap]
  set tap_driver [$tap_net getFirstOutput]
  if {$tap_driver ne "NULL"} {
    lassign [[$tap_driver getInst] getLocation] x y
    $tap setLocation $x [expr {$y + round(0.27 / $to_um)}]
    $tap setPlacementStatus PLACED
  }
  [$tap findITerm A] connect $tap_net

  # Chain the tap buffer through the delay buffers to the memory's buffer
  set driver [[$tap findITerm Y] getNet]
  foreach delay $delays {
    [$delay findITerm A] connect $driver
    set driver [[$delay findITerm Y] getNet]
  }
  [[dict get $plan buffer] findITerm A] connect $driver
  dict set plan delays $delays
  dict set plan level $level
}

# Plan each memory: its root net, the nets that its capture registers hang
# from, and the buffer place in its pin channel
set plans {}
set index 0
foreach entry $::prach_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "macro_clocks: the clock net $net_name of $inst_name is gone after the tree"
  }
  set tree [::prach_tree_nets $root]

  # Count the capture registers under each tree net
  set captures [::prach_capture_clock_pins $inst $pin_name]
  set counts {}
  foreach clock_pin $captures {
    set net [$clock_pin getNet]
    while {$net ne "" && ![dict exists $tree [$net getName]]} {
      set net [::prach_parent_net $net]
    }
    if {$net ne ""} {
      dict incr counts [$net getName]
    }
  }

  # List the tap candidates from the capture leaf up to the root
  set chain {}
  if {[dict size $counts]} {
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set net [$block findNet $leaf]
    while {$net ne "" && [dict exists $tree [$net getName]]} {
      lappend chain $net
      if {[$net getName] eq $net_name} {
        break
      }
      set net [::prach_parent_net $net]
    }
  } else {
    puts "macro_clocks: $inst_name/$pin_name has no register on its data, so it hangs on $net_name"
    lappend chain $root
  }

  # Place the buffer in the pin channel beside the clock pin
  set clock_pin [$inst findITerm $pin_name]
  set pin_box [$clock_pin getBBox]
  set macro_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 * $to_um}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] * $to_um - $offset - 1.0}]
  } else {
    set x [expr {[$macro_box xMax] * $to_um + $offset}]
  }
  set y [expr {min($pin_y, [$macro_box yMax] * $to_um - 0.6)}]
  set name "macro_clock_buffer_$index"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {round($x / $to_um)}] [expr {round($y / $to_um)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "macro_clock_buffer_${index}_clock"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $clock_pin connect $output

  # Add the tap buffer, placed once its net is chosen
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_TAP)] "macro_clock_tap_$index"]
  $tap setLocation [expr {round($x / $to_um)}] [expr {round(($y - 0.27) / $to_um)}]
  $tap setPlacementStatus PLACED
  set tap_output [odb::dbNet_create $block "macro_clock_tap_${index}_clock"]
  $tap_output setSigType CLOCK
  [$tap findITerm Y] connect $tap_output
  incr index

  # Start one level above the capture leaf, beside the leaf buffers
  lappend plans [dict create inst $inst_name pin $pin_name buffer $buffer tap $tap chain $chain level 0 \
    captures [lmap pin $captures {string cat [[$pin getInst] getName] /CLK}] delays {} x $x y $y index [expr {$index - 1}]]
  set plan [lindex $plans end]
  ::prach_set_level plan [expr {min(1, [llength $chain] - 1)}]
  lset plans end $plan
}
global_connect

# Move each memory up the chain while it is late, or down while it is
# early, for a few rounds, and keep the level that came nearest
proc ::prach_balance_macros {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set next {}
    foreach plan $::prach_macro_plans {
      lassign [::prach_measure $plan] arrival mean
      set offset [expr {$arrival - $mean}]
      set level [dict get $plan level]
      if {$round == 0 || abs($offset) < abs([dict get $plan best_offset])} {
        dict set plan best $level
        dict set plan best_offset $offset
      }
      if {$offset > 10.0 && $level + 1 < [llength [dict get $plan chain]]} {
        incr level
      } elseif {$offset < -10.0 && $level > -$::env(MACRO_CLOCK_DELAYS)} {
        incr level -1
      }
      if {$round + 1 == $rounds} {
        set level [dict get $plan best]
      }
      ::prach_set_level plan $level
      lappend next $plan
    }
    set ::prach_macro_plans $next
  }
  estimate_parasitics -placement
}

set ::prach_macro_plans $plans
::prach_balance_macros 6
puts "macro_clocks: [llength $::prach_macro_plans] memory clock pins hung on the register tree"
