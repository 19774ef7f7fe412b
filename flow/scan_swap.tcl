# Scan flop swap after the floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Find the synchronizer flops
# Synthesis lists every instance of prach_sync and prach_reset_sync. Their
# flops stay plain: the reset synchronizers have no scan flop with
# asynchronous reset, and none may start or end a chain.
set stream [open $::env(FLOW_BUILD)/results/synth/synchronizers.txt]
set synchronizers {}
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line instance module
  dict set synchronizers $instance $module
}
close $stream
if {![dict size $synchronizers]} {
  error "scan_swap: the synchronizer list is empty"
}

# Name the synchronizer that holds a flop, or none
proc synchronizer_of {name synchronizers} {
  foreach instance [dict keys $synchronizers] {
    if {[string first "$instance." $name] == 0} {
      return $instance
    }
  }
  return ""
}

set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_} $master]} {
    set instance [synchronizer_of [$inst getName] $synchronizers]
    if {$instance ne ""} {
      dict lappend kept $instance [$inst getName]
    } else {
      lappend flops $inst
    }
  }
}
dict for {instance module} $synchronizers {
  if {![dict exists $kept $instance]} {
    error "scan_swap: synchronizer $instance ($module) has no flop"
  }
  puts "scan_swap: synchronizer $instance ($module) stays off the chains with [llength [dict get $kept $instance]] flops"
}

# Swap each other flop for its scan twin
# odb swaps only masters with equal pins, so the scan flop is made anew
# under the same name, on the same nets. Its scan input loops back to its
# own output until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> edge size vt
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, [llength [concat {*}[dict values $kept]]] synchronizer flops kept"

# Put the test enable of every clock gate on scan_en
# Synthesis ties the test enable of the gates that it infers low, so their
# registers would take no edge in shift. A tie cell left without a load goes.
set gates 0
set moved 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      dict set ties [$net getName] $net
    }
  }
  $test_enable connect $scan_enable
  incr moved
}
set removed 0
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan_swap: $gates clock gates, $moved test enables moved to scan_en, $removed tie cells removed"
