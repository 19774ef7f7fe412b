# Scan chain order by clock leaf

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set chains_of [dict create clk {0 1 2 3 4 5 6 7 8 9 10} reg_clk {11}]
set chain_count 12

# Find the clock port above a clock net, through buffers and clock gates
proc ::prach_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the scan flop or port that drives a net, through buffers and inverters
proc ::prach_scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Trace every chain from its scan input to its scan output buffer
# The net on each chain's first scan input is returned too. The new order
# starts on that net, so that an input buffer on scan_in stays in place.
proc ::prach_trace_chains {block flops chain_count} {
  set next {}
  set heads {}
  set head_nets {}
  foreach inst $flops {
    set scan_net [[$inst findITerm SI] getNet]
    set source [::prach_scan_source $scan_net]
    lassign $source kind object
    if {$kind eq "flop"} {
      if {[dict exists $next [$object getName]]} {
        error "scan_restitch: [$object getName] drives two scan inputs"
      }
      dict set next [$object getName] $inst
    } elseif {$kind eq "port" && [regexp {^scan_in\[([0-9]+)\]$} $object -> chain]} {
      dict set heads $chain $inst
      dict set head_nets $chain $scan_net
    } else {
      error "scan_restitch: the scan input of [$inst getName] comes from neither a flop nor scan_in"
    }
  }

  set chains {}
  set chained 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $heads $chain]} {
      error "scan_restitch: scan_in\[$chain\] reaches no scan flop"
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      error "scan_restitch: no scan_out_buffer_$chain"
    }
    lassign [::prach_scan_source [[$buffer findITerm A] getNet]] kind tail
    if {$kind ne "flop"} {
      error "scan_restitch: scan_out_buffer_$chain is not driven by a scan flop"
    }
    set inst [dict get $heads $chain]
    set members [list $inst]
    while {[$inst getName] ne [$tail getName]} {
      if {![dict exists $next [$inst getName]] || [llength $members] > [llength $flops]} {
        error "scan_restitch: chain $chain breaks after [$inst getName]"
      }
      set inst [dict get $next [$inst getName]]
      lappend members $inst
    }
    dict set chains $chain $members
    incr chained [llength $members]
  }
  if {$chained != [llength $flops]} {
    error "scan_restitch: $chained flops on the chains, but [llength $flops] scan flops"
  }
  return [list $chains $head_nets]
}

# Count the links under one leaf and the scan wire length
proc ::prach_chain_figures {block chains leaf_of center} {
  set links 0
  set shared 0
  set length 0
  dict for {chain flops} $chains {
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set previous ""
    foreach inst $flops {
      set name [$inst getName]
      lassign [dict get $center $name] next_x next_y
      incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
      if {$previous ne ""} {
        incr links
        if {[dict get $leaf_of $previous] eq [dict get $leaf_of $name]} {
          incr shared
        }
      }
      lassign [list $name $next_x $next_y] previous x y
    }
    set buffer_box [[$block findInst "scan_out_buffer_$chain"] getBBox]
    incr length [expr {abs(([$buffer_box xMin] + [$buffer_box xMax]) / 2 - $x) + abs(([$buffer_box yMin] + [$buffer_box yMax]) / 2 - $y)}]
  }
  return [list $links $shared $length]
}

# Check the scan ports
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "scan_restitch: no port $port"
    }
  }
}

# Group the scan flops by the net on their clock pin
set flops {}
set leaves {}
set leaf_of {}
set center {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_restitch: $name has no clock net"
  }
  set box [$inst getBBox]
  dict set center $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set leaf_of $name [$clock_net getName]
  dict lappend leaves [$clock_net getName] $inst
  lappend flops $inst
}
puts "scan_restitch: [llength $flops] scan flops under [dict size $leaves] clock leaves"

# Sort the leaves into clock domains
set domain_leaves {}
set leaf_domain {}
foreach leaf [dict keys $leaves] {
  set domain [::prach_clock_port [$block findNet $leaf]]
  if {![dict exists $chains_of $domain]} {
    error "scan_restitch: leaf $leaf is clocked from '$domain', which has no chain"
  }
  dict lappend domain_leaves $domain $leaf
  dict set leaf_domain $leaf $domain
}

# Measure the chains as stitched at placement
lassign [::prach_trace_chains $block $flops $chain_count] old_chains head_nets
lassign [::prach_chain_figures $block $old_chains $leaf_of $center] links old_shared old_length
puts [format "scan_restitch: before, %d of %d links under one leaf (%.1f%%), %.0f um of scan wire" \
  $old_shared $links [expr {100.0 * $old_shared / $links}] [expr {$old_length * $to_um}]]

# Order each domain's leaves in a snake from the west edge
# Each chain takes two strips of leaves, east along the lower one and back
# west along the upper one, so that it starts and ends near its ports on the
# west edge. The strips hold equal counts of flops, and a leaf joins the
# strip that holds its centroid. Inside a leaf the flops follow their
# nearest neighbours from where the last leaf ended.
set new_chains {}
dict for {domain chains} $chains_of {
  if {![dict exists $domain_leaves $domain]} {
    error "scan_restitch: no scan flop on $domain"
  }
  set groups {}
  set total 0
  foreach leaf [dict get $domain_leaves $domain] {
    set sum_x 0
    set sum_y 0
    set members [dict get $leaves $leaf]
    foreach inst $members {
      lassign [dict get $center [$inst getName]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $leaf]
    incr total $count
  }

  # Fill the strips from the south
  set strips [expr {2 * [llength $chains]}]
  set in_strip {}
  set passed 0
  foreach group [lsort -integer -index 1 [lsort -integer -index 0 $groups]] {
    set count [lindex $group 2]
    set strip [expr {min($strips - 1, (2 * $passed + $count) * $strips / (2 * $total))}]
    dict lappend in_strip $strip $group
    incr passed $count
  }

  # Walk the strips, east on even ones and west on odd ones
  set pin_box [[lindex [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sequence {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {![dict exists $in_strip $strip]} {
      continue
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach group [lsort -integer $direction -index 0 [dict get $in_strip $strip]] {
      set rest [dict get $leaves [lindex $group 3]]
      while {[llength $rest]} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $rest {
          lassign [dict get $center [$inst getName]] next_x next_y
          set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set inst [lindex $rest $best]
        lappend sequence $inst
        lassign [dict get $center [$inst getName]] x y
        set rest [lreplace $rest $best $best]
      }
    }
  }
  puts "scan_restitch: $domain has [llength [dict get $domain_leaves $domain]] leaves in $strips strips"

  # Cut the sequence into chains of equal length
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    dict set new_chains [lindex $chains $index] [lrange $sequence $first $last]
  }
}

# Reconnect the scan inputs in the new order
# The scan output buffers are dont_touch, which odb also applies to their
# pins, so each one is released for the change and kept again after it.
set loose {}
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [dict get $head_nets $chain]
  foreach inst [dict get $new_chains $chain] {
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {[$old_net getId] != [$previous getId]} {
      $scan_input disconnect
      $scan_input connect $previous
      lappend loose [$old_net getName]
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan_restitch: [$inst getName] has no net on QN"
    }
  }
  set buffer [$block findInst "scan_out_buffer_$chain"]
  set buffer_input [$buffer findITerm A]
  if {[[$buffer_input getNet] getId] != [$previous getId]} {
    lappend loose [[$buffer_input getNet] getName]
    $buffer setDoNotTouch 0
    $buffer_input disconnect
    $buffer_input connect $previous
    $buffer setDoNotTouch 1
  }
  set members [dict get $new_chains $chain]
  puts "scan_restitch: chain $chain has [llength $members] flops"
}
puts "scan_restitch: $moved scan inputs moved"

# Remove buffers that drove only a moved scan input
# Nets are found again by name, because an earlier walk up a buffer chain
# can have removed one of them.
set removed 0
foreach name $loose {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![$net isDoNotTouch] && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "scan_restitch: $removed buffers left without a load removed"

# Trace the chains again and check them against the plan
lassign [::prach_trace_chains $block $flops $chain_count] traced
dict for {chain members} $new_chains {
  set names [lmap inst [dict get $traced $chain] {$inst getName}]
  if {$names ne [lmap inst $members {$inst getName}]} {
    error "scan_restitch: chain $chain traces otherwise than it was stitched"
  }
  set domains [lsort -unique [lmap inst $members {dict get $leaf_domain [dict get $leaf_of [$inst getName]]}]]
  if {[llength $domains] != 1} {
    error "scan_restitch: chain $chain mixes the clock domains $domains"
  }
}
lassign [::prach_chain_figures $block $traced $leaf_of $center] links new_shared new_length
puts [format "scan_restitch: after, %d of %d links under one leaf (%.1f%%), %.0f um of scan wire" \
  $new_shared $links [expr {100.0 * $new_shared / $links}] [expr {$new_length * $to_um}]]

# Write the new order in the form of the stitch report
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {domain chains} $chains_of {
  foreach chain $chains {
    set members [dict get $new_chains $chain]
    puts $report "chain $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report
puts "scan_restitch: wrote $::env(REPORTS_DIR)/scan_chains.rpt"
