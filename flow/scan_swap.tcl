# Scan flop swap after the floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Name a register as the RTL does, without bit index or cell suffix
proc register_base {name} {
  regsub {\$.*$} $name {} base
  regsub -all {\[[0-9]+\]} $base {} base
  return $base
}

# Find the synchronizers
# An instance of prach_sync or prach_reset_sync holds only the registers
# stage1, stage2 and stage3, so any prefix whose registers are exactly these
# is one. Their flops stay plain: the reset synchronizers have no scan flop
# with asynchronous reset, and none may start or end a chain.
set flops {}
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_} $master]} {
    lappend flops $inst
    set base [register_base [$inst getName]]
    set prefix [file rootname $base]
    dict lappend registers $prefix [string range [file extension $base] 1 end]
  }
}
set synchronizers {}
dict for {prefix names} $registers {
  set names [lsort -unique $names]
  if {$names eq {stage1 stage2} || $names eq {stage1 stage2 stage3}} {
    lappend synchronizers $prefix
    puts "scan_swap: synchronizer $prefix ($names) stays off the chains"
  }
}
if {![llength $synchronizers]} {
  error "scan_swap: no synchronizer found"
}

# Swap each other flop for its scan twin
# odb swaps only masters with equal pins, so the scan flop is made anew
# under the same name, on the same nets. Its scan input loops back to its
# own output until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  if {[file rootname [register_base $name]] in $synchronizers} {
    continue
  }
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
puts "scan_swap: $swapped flops swapped, [expr {[llength $flops] - $swapped}] synchronizer flops kept"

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
