# Floorplan and scan targets of the placed layout

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "pass $text"
}

proc um {value} {
  global to_um
  expr {$value * $to_um}
}

# Read a variable of the flow's settings
proc flow_setting {name} {
  set stream [open $::env(FLOW_CONFIG)]
  set text [read $stream]
  close $stream
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "no setting $name in $::env(FLOW_CONFIG)"
  }
  string trim $value
}

# Outline: 1.6 to 1 with the long edge south
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die [$block getDieArea]
set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
if {abs($aspect - 1.6) > 0.016} {
  fail [format "die aspect %.3f, not 1.6" $aspect]
} else {
  pass [format "die %.2f x %.2f um, aspect %.3f, long edge south" [um [$die dx]] [um [$die dy]] $aspect]
}

# Utilization of cells, taps and macros
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
# The outline was sized at RTL freeze for the placed design at 53%, and the
# tree and hold buffers come on top after placement, so only a placed layout
# is held to it. The outline stays frozen for later releases, whose placed
# design may take less of it (release 1.3's gates replace the enable
# multiplexers), so only a design that overfills it fails.
set utilization [expr {$area / ($core_width * $core_height)}]
if {[info exists ::env(CHECK_FINAL)]} {
  pass [format "utilization %.1f%% after the tree and routing" [expr {100 * $utilization}]]
} elseif {$utilization > 0.55} {
  fail [format "utilization %.1f%%, more than 2 points over the 53%% that sized the frozen outline" [expr {100 * $utilization}]]
} else {
  pass [format "utilization %.1f%% of the outline frozen for 53%%" [expr {100 * $utilization}]]
}

# Macros: the north row in facing pairs, the profile at its east end, the
# delay lines in the east column
set row {}
set column {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend row $inst
  } else {
    lappend column $inst
  }
}
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
if {[llength $row] != 11 || [llength $column] != 3} {
  fail "[llength $row] macros in the north row and [llength $column] in the column, not 11 and 3"
}
set row_height 0
foreach inst $row {
  set box [$inst getBBox]
  set row_height [um [$box dy]]
  if {[$core yMax] - [$box yMax] >= round(0.27 / $to_um)} {
    fail "[$inst getName] is not flush with the north edge"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] is [$inst getOrient], so its read data pins are not at the south end"
  }
}
for {set index 0} {$index + 1 < [llength $row]} {incr index 2} {
  set left [lindex $row $index]
  set right [lindex $row [expr {$index + 1}]]
  if {$index == 10} {
    break
  }
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    fail "[$left getName] ([$left getOrient]) and [$right getName] ([$right getOrient]) do not face each other"
  }
}
set profile [lindex $row end]
if {![string match -nocase *profile* [$profile getName]] && ![string match -nocase *detector* [$profile getName]]} {
  fail "the east end of the row holds [$profile getName], not the profile"
}
if {[$core xMax] - [[$profile getBBox] xMax] >= round(0.054 / $to_um)} {
  fail "the profile is not flush with the east edge"
}
set first [lindex $row 0]
if {[[$first getBBox] xMin] - [$core xMin] >= round(0.054 / $to_um)} {
  fail "the row does not start at the west edge"
}
foreach inst $column {
  set box [$inst getBBox]
  if {[$box yMax] > [[$profile getBBox] yMin]} {
    fail "[$inst getName] is not below the profile"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] is turned [$inst getOrient]"
  }
  if {[um [expr {[$core xMax] - [$box xMax]}]] > 40.0} {
    fail "[$inst getName] is not in the east column"
  }
}
pass "checked [llength $row] row macros and [llength $column] column macros"

# Keep-outs: a hard halo round every macro and a soft blockage in each channel
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach halo $hard {
    set west [expr {[$box xMin] == [$core xMin] || [$halo xMin] < [$box xMin]}]
    set east [expr {[$box xMax] == [$core xMax] || [$halo xMax] > [$box xMax]}]
    if {$west && $east && [$halo xMin] <= [$box xMin] && [$halo xMax] >= [$box xMax] && [$halo yMin] < [$box yMin] && [$halo yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no halo"
  }
}
set channels 0
for {set index 0} {$index + 1 < [llength $row]} {incr index} {
  set left [[lindex $row $index] getBBox]
  set right [[lindex $row [expr {$index + 1}]] getBBox]
  if {[$right xMin] - [$left xMax] < round(1.0 / $to_um)} {
    continue
  }
  incr channels
  set covered 0
  foreach box $soft {
    if {[$box xMin] >= [$left xMax] && [$box xMax] <= [$right xMin] && [$box dx] * 2 > [$right xMin] - [$left xMax] && [$box dy] * 2 > [$left dy]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "the channel east of [[lindex $row $index] getName] has no soft blockage"
  }
  if {[um [expr {[$right xMin] - [$left xMax]}]] < 16.0} {
    fail "the channel east of [[lindex $row $index] getName] is under 16 um, so its rows get no taps"
  }
}
if {$channels != 6} {
  fail "$channels pin channels in the row, not 6"
}
pass "checked halos of [llength $macros] macros and $channels channels"

# Pins: the south edge in the fabric's order, every other port on the west
set south {}
for {set index 0} {$index < 256} {incr index} {
  lappend south "sample_tdata\[$index\]"
}
lappend south sample_tvalid sample_tready strobe_subframe strobe_slot report_tvalid report_tready report_tlast
for {set index 0} {$index < 64} {incr index} {
  lappend south "report_tdata\[$index\]"
}
set top_layer [flow_setting MAX_ROUTING_LAYER]
set top_level [string range $top_layer 1 end]
set previous_x -1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "[$bterm getName] has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[string range $layer 1 end] > $top_level} {
    fail "[$bterm getName] is on $layer, above $top_layer"
  }
  set name [$bterm getName]
  set on_south [expr {[$box yMin] == [$die yMin]}]
  set on_west [expr {[$box xMin] == [$die xMin]}]
  if {[lsearch -exact $south $name] >= 0} {
    if {!$on_south} {
      fail "$name is not on the south edge"
    }
  } elseif {!$on_west} {
    fail "$name is not on the west edge"
  }
}
foreach name $south {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
    continue
  }
  set x [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]
  if {$x <= $previous_x} {
    fail "$name is not east of the pin before it in the fabric's order"
  }
  set previous_x $x
}
pass "checked [llength $south] south pins in order and the rest on the west edge"

# Routing layers of the flow and of the grid
set bottom_layer [flow_setting MIN_ROUTING_LAYER]
if {$top_layer ne "M7" || [string range $bottom_layer 1 end] < 1} {
  fail "signals route on $bottom_layer to $top_layer, not within M1 to M7"
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M3 M4 M5 M6 M7} && max([$wire dx], [$wire dy]) > round(2.0 / $to_um)} {
        fail "$net has a strap on $layer, [um [$wire dx]] x [um [$wire dy]] um at [um [$wire xMin]] [um [$wire yMin]]"
        break
      }
    }
  }
}
pass "signals on $bottom_layer to $top_layer, supply straps only on M1, M2, M8 and M9"

# Follow a clock pin back to its port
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
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Find the scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# Scan: every flop but the synchronizers' on a chain
# The list from synthesis gives each synchronizer instance and its module.
set stream [open $::env(CHECK_SYNCHRONIZERS)]
set synchronizers {}
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line instance module
  dict set synchronizers $instance $module
}
close $stream
if {![dict size $synchronizers]} {
  fail "the synchronizer list $::env(CHECK_SYNCHRONIZERS) is empty"
}
set scan_flops 0
set other_flops 0
set synchronizer_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    continue
  }
  set holder ""
  foreach instance [dict keys $synchronizers] {
    if {[string first "$instance." [$inst getName]] == 0} {
      set holder $instance
    }
  }
  if {[string match SDF* $master]} {
    incr scan_flops
    if {$holder ne ""} {
      fail "[$inst getName] of synchronizer $holder is a scan flop"
    }
  } else {
    incr other_flops
    if {$holder eq ""} {
      fail "[$inst getName] is not a scan flop and is in no synchronizer"
    } else {
      dict lappend synchronizer_flops $holder [$inst getName]
    }
  }
}
dict for {instance module} $synchronizers {
  if {![dict exists $synchronizer_flops $instance]} {
    fail "synchronizer $instance ($module) has no plain flop"
  }
}

# Scan: 12 chains from scan_in to scan_out, each in one clock domain
set chained 0
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    foreach load [scan_loads $net] {
      lassign $load kind object
      if {$kind eq "flop"} {
        set next $object
      } elseif {$object eq "scan_out\[$chain\]"} {
        set end $object
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    dict incr domains [clock_root [$next findITerm CLK]]
    set net [[$next findITerm QN] getNet]
  }
  if {$end eq ""} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[dict size $domains] != 1} {
    fail "chain $chain mixes the clock domains [dict keys $domains]"
  }
  if {$length == 0} {
    fail "chain $chain is empty"
  }
  incr chained $length
  puts "chain $chain: $length flops on [dict keys $domains]"
}
if {$chained != $scan_flops} {
  fail "$chained flops on chains, but the layout has $scan_flops scan flops"
}
pass "$chained scan flops on 12 chains, $other_flops flops of [dict size $synchronizers] synchronizers off them"

if {$failures} {
  puts "layout targets: $failures failures"
  exit 1
}
puts "layout targets: all met"
