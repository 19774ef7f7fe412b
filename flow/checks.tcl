# Flow checks shared by the stage hooks

# Stop on any endpoint that no constraint times
# The fast library's note on arcs without tables (STA-1122) comes out when
# the first report touches those cells, and is no finding.
proc ::prach_check_constraints {stage} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set findings {}
  foreach line [split $report "\n"] {
    if {[string trim $line] ne "" && ![string match {\[WARNING STA-1122\]*} $line]} {
      lappend findings $line
    }
  }
  if {[llength $findings]} {
    puts [join $findings "\n"]
    error "$stage: check_setup found [llength $findings] lines of unconstrained or unclocked logic"
  }
  puts "$stage: check_setup clean"
}

# Stop on a supply net with unconnected shapes or pins
proc ::prach_check_supplies {stage} {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$stage: $unconnected supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "$stage: every supply pin is connected and both grids are whole"
}

# Stop on a macro that is not legal
proc ::prach_check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "$stage: $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "$stage: $name lies outside the core"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "$stage: $name is turned [$inst getOrient], which moves its read data pins off the south"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "$stage: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$stage: $faults macro faults"
  }
  puts "$stage: [llength $macros] macros fixed inside the core, upright and apart"
}
