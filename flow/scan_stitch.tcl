# Scan chain stitching by location after global placement

set block [ord::get_db_block]
set chain_count 12

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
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
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$inst findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set iterm $clock_input
  }
  return ""
}

# Sort the scan flops into clock domains
# Chains 0 to 10 serve clk and chain 11 serves reg_clk, so that no chain
# mixes domains and none needs a lockup latch.
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
set chains_of [dict create clk {0 1 2 3 4 5 6 7 8 9 10} reg_clk {11}]
foreach domain [dict keys $domains] {
  if {![dict exists $chains_of $domain]} {
    error "scan_stitch: [llength [dict get $domains $domain]] scan flops clocked from '$domain', which has no chain"
  }
}

# Cut a domain into horizontal bands of equal count, one a chain
# Each chain runs east through the lower half of its band and back west
# through the upper half, so that it starts and ends near its scan pins on
# the west edge.
proc bands {insts count} {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
  set total [llength $placed]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 0 [lrange $members $half end]]
    lappend result [lmap entry [concat $outward $homeward] {lindex $entry 2}]
  }
  return $result
}

# Give a port its own net
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {domain chains} $chains_of {
  if {![dict exists $domains $domain]} {
    error "scan_stitch: no scan flop on $domain"
  }
  set members [bands [dict get $domains $domain] [llength $chains]]
  foreach chain $chains flops $members {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Drive scan_out from the last flop, in place of the tie cell
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tie [$iterm getInst]
          if {[llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
          }
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }

    # Put a buffer beside the port, because buffer_ports passed over the
    # scan outputs while tie cells still drove them. dont_touch keeps the
    # later repairs from taking it out again.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
    set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {[$core xMin] + round(1.0 * [$block getDbUnitsPerMicron])}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out_bterm connect $port_net
    $buffer setDoNotTouch 1
    puts $report "chain $chain $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    puts "scan_stitch: chain $chain on $domain, [llength $flops] flops"
  }
}
close $report
