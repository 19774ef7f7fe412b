# Clock tree figures

# Read the latest rising arrival at a pin, in ps
proc ::prach_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# Find the registers that capture a memory's read data or, for a write
# clock, those that launch its inputs
proc ::prach_capture_clock_pins {inst pin} {
  set cell [get_cells [$inst getName]]
  if {[string match w* $pin]} {
    set ends [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only]
  } else {
    set ends [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only]
  }
  set clock_pins {}
  foreach end $ends {
    set cell [get_cells -of_objects $end]
    if {$cell eq ""} {
      continue
    }
    set capture [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$capture eq "NULL" || [[$capture getMaster] isBlock]} {
      continue
    }
    set clock_pin [$capture findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict set clock_pins [$capture getName] $clock_pin
    }
  }
  dict values $clock_pins
}

# Measure each memory against the mean of its capture registers
proc ::prach_measure {plan} {
  set inst [dict get $plan inst]
  set pins [dict get $plan captures]
  set arrival [::prach_arrival "$inst/[dict get $plan pin]"]
  if {![llength $pins]} {
    return [list $arrival $arrival]
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [::prach_arrival $pin]}]
  }
  list $arrival [expr {$total / [llength $pins]}]
}


# Follow the clock nets from a port through buffers, inverters and clock
# gates, and list every pin on them
proc ::prach_clock_pins {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set pins {}
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        lappend pins [list $inst $pin]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|ICG|CKINV)} $master]} {
          continue
        }
        if {[regexp {^ICG} $master] && $pin ne "CLK"} {
          continue
        }
        set output [[$inst getFirstOutput] getNet]
        lappend pins [list $inst [[[$inst getFirstOutput] getMTerm] getName]]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc ::prach_summary {values} {
  if {![llength $values]} {
    return "none"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "min %.1f  mean %.1f  max %.1f  spread %.1f  (%d pins)" [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] [llength $values]
}

# List the memory clock pins with their capture registers, from the
# plans of the tree step where they exist, or else from the layout
proc ::prach_memory_plans {} {
  if {[info exists ::prach_macro_plans]} {
    return $::prach_macro_plans
  }
  set plans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [string match {*\[*} $pin]} {
        continue
      }
      if {![get_property [get_pins "[$inst getName]/$pin"] is_register_clock]} {
        continue
      }
      set captures [lmap clock_pin [::prach_capture_clock_pins $inst $pin] {string cat [[$clock_pin getInst] getName] /CLK}]
      lappend plans [dict create inst [$inst getName] pin $pin captures $captures level -]
    }
  }
  return $plans
}

# Write insertion delay, skew and slew of each clock, the memory clock
# pins against their capture registers, and the store read path
proc ::prach_clock_report {path {label ""}} {
  set stream [open $path w]
  puts $stream "Clock tree figures $label, times in ps, latest rising arrival"
  foreach port {clk reg_clk} {
    set register_arrivals {}
    set macro_arrivals {}
    set slews {}
    set worst {}
    foreach entry [::prach_clock_pins $port] {
      lassign $entry inst pin
      set name "[$inst getName]/$pin"
      set sta_pin [get_pins $name]
      set slew [get_property $sta_pin slew_max_rise]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        set kind "memory clock pins"
      } elseif {[regexp {^(DFF|SDF|DH|DL)} $master] && $pin eq "CLK"} {
        set kind "register clock pins"
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        set kind "clock gate pins"
      } else {
        set kind "tree cell pins"
      }
      dict lappend slews $kind $slew
      dict lappend worst $kind [list $slew $name]
      if {$pin ne "CLK" && ![[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [get_property $sta_pin arrival_max_rise]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_arrivals $arrival
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend register_arrivals $arrival
      }
    }
    puts $stream "\n$port"
    puts $stream "  insertion delay at registers: [::prach_summary $register_arrivals]"
    puts $stream "  insertion delay at memories:  [::prach_summary $macro_arrivals]"
    puts $stream "  every sink:                   [::prach_summary [concat $register_arrivals $macro_arrivals]]"
    dict for {kind values} $slews {
      puts $stream "  slew at $kind: [::prach_summary $values]"
    }
    dict for {kind entries} $worst {
      puts $stream "  worst slews at $kind:"
      foreach entry [lrange [lsort -real -decreasing -index 0 $entries] 0 2] {
        puts $stream [format "    %6.1f  %s" {*}$entry]
      }
    }
  }

  # Memory clock pins against the registers that capture their read data
  puts $stream "\nMemory clock pins against the mean of their capture registers"
  puts $stream [format "  %-62s %7s %7s %7s %6s %5s" memory arrival capture offset slew level]
  foreach plan [::prach_memory_plans] {
    lassign [::prach_measure $plan] arrival mean
    set slew [get_property [get_pins "[dict get $plan inst]/[dict get $plan pin]"] slew_max_rise]
    puts $stream [format "  %-62s %7.1f %7.1f %7.1f %6.1f %5s" "[dict get $plan inst]/[dict get $plan pin]" $arrival $mean \
      [expr {$arrival - $mean}] $slew [dict get $plan level]]
  }

  # Worst store read path, from the bank's clock to the data register
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_store* [$inst getName]]} {
      lappend banks [get_cells [$inst getName]]
    }
  }
  set read_data [get_pins -of_objects $banks -filter "direction == output"]
  with_output_to_variable paths {report_checks -through $read_data -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  puts $stream "\nStore read path\n$paths"
  close $stream
  puts "clock report: $path"
}
