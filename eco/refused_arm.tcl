# Refused-arm ECO on the routed release layout

# The edit adds gates only. Each technology's enable is gated by its
# capture state where the arm decode reads it, and the overrun counters and
# the header's pending counts get an adder behind the release's next-state
# logic, which goes on counting the occasions that come while the memory is
# held. No register is added, so the scan chains stay as they are.

read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: read [$block getName], [llength [$block getInsts]] instances"

# Look up registers and their outputs
proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Record every net whose connections change, for routing
set ::eco_nets [dict create]
set ::eco_cells {}

proc touch {net} {
  dict set ::eco_nets [$net getName] $net
}

# Add a cell that drives a new net: add_cell MASTER NAME {PIN NET ...}
# gives the net eco_NAME, driven by the cell eco_NAME_cell.
# Cells take the SLVT flavour, because the adders sit behind the release's
# next-state logic, on paths that had 140 to 260 ps of slack.
proc add_cell {master name inputs} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster ${master}_ASAP7_75t_SL]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell eco_${name}_cell]
  set net [odb::dbNet_create $block eco_$name]
  [$inst findITerm Y] connect $net
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
    touch $input
  }
  touch $net
  lappend ::eco_cells $inst
  return $net
}

# Move every load of a net that is listed onto another net
proc move_loads {loads net} {
  foreach iterm $loads {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

# Walk back from a net through buffers and inverters to the net that roots
# its tree, and give the number of inversions on the way
proc tree_root {net} {
  set inversions 0
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set master [[[$source getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    if {[string match INV* $master]} {
      set inversions [expr {1 - $inversions}]
    }
    set net [pin_net [$source getInst] A]
  }
  return [list $net $inversions]
}

# Find the nets that select the configuration copy: the roots of the select
# trees that feed ten or more of the copy registers' input cells
proc copy_selects {pattern} {
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set mux [[driver [pin_net $inst D]] getInst]
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set root [lindex [tree_root [$iterm getNet]] 0]
        dict incr count [$root getName]
      }
    }
  }
  set roots {}
  dict for {name uses} $count {
    if {$uses >= 10} {
      lappend roots [[ord::get_db_block] findNet $name]
    }
  }
  return $roots
}

# Follow the enable register forward to the copy selects. The enable is
# read nowhere else, so these selects carry every use of the arm. A path
# that reaches another register, or a cell whose polarity is not fixed,
# stops the ECO. Give each select with its polarity in the enable (0 for the
# arm, 1 for its inverse) and the path to it, as a list of cell input pins.
proc arm_paths {enable roots} {
  set root_names [lmap net $roots {$net getName}]
  set found [dict create]
  set queue [list [list [pin_net $enable QN] 1 {}]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net polarity path
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    if {[$net getName] in $root_names} {
      dict set found [$net getName] [list $polarity $path]
      continue
    }
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$inst eq $enable || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      if {[regexp {^(INV|NAND|NOR|AOI|OAI)} $master]} {
        set next [expr {1 - $polarity}]
      } elseif {[regexp {^(BUF|HB|AND|OR|AO|OA)} $master]} {
        set next $polarity
      } else {
        error "eco: arm path from [$enable getName] meets $master [$inst getName]"
      }
      set out [$inst findITerm Y]
      if {$out eq "NULL"} {
        error "eco: arm path from [$enable getName] reaches register [$inst getName]"
      }
      lappend queue [list [$out getNet] $next [concat $path [list $iterm]]]
    }
  }
  if {[dict size $found] != [llength $roots]} {
    error "eco: [$enable getName] reaches [dict keys $found] of the selects $root_names"
  }
  return $found
}

# Copy the cells of a path, each reading the same nets as its original but
# the previous copy on the path, from a given first net. Give the last
# copy's output.
proc copy_path {path first tag} {
  set block [ord::get_db_block]
  set net $first
  set step 0
  foreach iterm $path {
    set inst [$iterm getInst]
    set copy [odb::dbInst_create $block [$inst getMaster] eco_${tag}_path_${step}_cell]
    set out [odb::dbNet_create $block eco_${tag}_path_$step]
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        [$copy findITerm [[$pin getMTerm] getName]] connect $out
      } elseif {[$pin isInputSignal]} {
        set input [expr {$pin eq $iterm ? $net : [$pin getNet]}]
        [$copy findITerm [[$pin getMTerm] getName]] connect $input
        touch $input
      }
    }
    touch $out
    lappend ::eco_cells $copy
    set net $out
    incr step
  }
  return $net
}

# Find the nets of the clk domain's reset: the reset synchronizer's select
# drives the inverted reset, and its buffer tree copies it. Give each net
# with its polarity, 1 for the reset and 0 for its inverse.
proc reset_nets {} {
  set block [ord::get_db_block]
  set bypass [$block findNet u_reset_sync.reset_bypass]
  if {$bypass eq "NULL"} {
    error "eco: no net u_reset_sync.reset_bypass"
  }
  set select [lindex [input_loads $bypass] 0]
  if {![string match NOR2* [[[$select getInst] getMaster] getName]]} {
    error "eco: the reset select is not a NOR2"
  }
  set nets [dict create]
  set queue [list [list [pin_net [$select getInst] Y] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net polarity
    dict set nets [$net getName] $polarity
    foreach iterm [input_loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] $polarity]
      } elseif {[string match INV* $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] [expr {1 - $polarity}]]
      }
    }
  }
  return $nets
}

# Give the inverted reset's net whose driver is nearest to a point
proc reset_tap {resets x y} {
  set best ""
  set best_distance 1e18
  dict for {name polarity} $resets {
    set net [[ord::get_db_block] findNet $name]
    lassign [[[driver $net] getInst] getLocation] source_x source_y
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {!$polarity && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Find a counter's enable: the net that most of its bits' next-state cells
# read, other than the reset and the counter's own outputs. It must be the
# OR of the reset with the counter's increment, so that outside reset it is
# the increment.
proc counter_enable {name count resets} {
  set own {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend own [[pin_net [register "${name}\[$bit\]\$_DFFE_PP_"] QN] getName]
  }
  set uses [dict create]
  for {set bit 1} {$bit < $count} {incr bit} {
    set cell [[driver [pin_net [register "${name}\[$bit\]\$_DFFE_PP_"] D]] getInst]
    set roots {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set root [[lindex [tree_root [$iterm getNet]] 0] getName]
        if {$root ni $own && ![dict exists $resets $root] && $root ni $roots} {
          lappend roots $root
        }
      }
    }
    foreach root $roots {
      dict incr uses $root
    }
  }
  set enable ""
  dict for {root number} $uses {
    if {$number * 2 > $count - 1} {
      set enable [[ord::get_db_block] findNet $root]
    }
  }
  if {$enable eq ""} {
    error "eco: no enable common to the bits of $name"
  }
  set cell [[driver $enable] getInst]
  set master [[$cell getMaster] getName]
  set with_reset 0
  foreach iterm [$cell getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ([string match OR2* $master] || $pin eq "B")} {
      set with_reset [expr {$with_reset || [dict exists $resets [[$iterm getNet] getName]]
                            && [dict get $resets [[$iterm getNet] getName]]}]
    }
  }
  if {![regexp {^(OR2|AO21)} $master] || !$with_reset} {
    error "eco: the enable [$enable getName] of $name is not an OR with the reset"
  }
  return $enable
}

# Take the release's next state of a counter's registers: next_state NAME
# COUNT gives each register with its next state and its output (QN), bit 0
# first. set_next connects the new next states.
proc next_state {name count} {
  set registers {}
  for {set bit 0} {$bit < $count} {incr bit} {
    set inst [register "${name}\[$bit\]\$_DFFE_PP_"]
    lappend registers [list $inst [pin_net $inst D] [pin_net $inst QN]]
  }
  return $registers
}

proc set_next {registers nets} {
  foreach register $registers net $nets {
    set iterm [[lindex $register 0] findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
}

# Buffer nets that now feed several new gates, so that the release's small
# next-state cells drive one short wire each: buffered NETS TAG
proc buffered {nets tag} {
  set out {}
  foreach net $nets bit [lsearch -all $nets *] {
    lappend out [add_cell BUFx2 ${tag}_$bit [list A $net]]
  }
  return $out
}

# Centre of a list of instances
proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Take the fillers out, so that the new cells find free sites
remove_fillers
source $::env(PRACH_ROOT)/flow/global_route.tcl
global_route -start_incremental

# Gate each technology's enable with its capture state
# job_state is 001 while the capture runs. Its flops give QN, so the state
# is !QN0 & QN1 & QN2. The enable is a static register that the arm decode
# reads early, so gating it there leaves the arm's own timing as it was. A
# copy of the decode on the path from the enable to the arm keeps the
# release's arm, which the refused arm needs.
set resets [reset_nets]
set nreset [reset_tap $resets {*}[centre [list [register {u_scheduler.job_state[0][0]$_DFFE_PP_}]]]]
puts "eco: reset taken from [$nreset getName]"
set technologies {lte 0 u_regs.clk_settings[520]$_DFFE_PP_ u_scheduler.lte_copy* nr 1 u_regs.clk_settings[222]$_DFFE_PP_ u_scheduler.nr_copy*}
foreach {tech index enable_name copy_pattern} $technologies {
  set enable [register $enable_name]
  set state [lmap bit {0 1 2} {pin_net [register "u_scheduler.job_state\[$index\]\[$bit\]\$_DFFE_PP_"] QN}]
  set paths [arm_paths $enable [copy_selects $copy_pattern]]
  puts "eco: $tech arm nets: [dict map {name item} $paths {lindex $item 0}]"

  # Take the decode's first cells off the enable
  set firsts {}
  dict for {name item} $paths {
    set first [lindex $item 1 0]
    if {$first ni $firsts} {
      lappend firsts $first
    }
    if {[lindex $item 0] == 0} {
      set path [lindex $item 1]
    }
  }
  if {![info exists path]} {
    error "eco: $tech has no arm net of positive polarity"
  }
  set high [add_cell NAND2x1 ${tech}_state_high [list A [lindex $state 1] B [lindex $state 2]]]
  set capture [add_cell NOR2x1 ${tech}_capture [list A [lindex $state 0] B $high]]
  set request [copy_path $path [pin_net $enable QN] ${tech}_request]
  set gated [add_cell OR2x2 ${tech}_enable_n [list A [pin_net $enable QN] B $capture]]
  move_loads $firsts $gated
  puts "eco: $tech enable gated at [llength $firsts] decode inputs, request copied through [llength $path] cells"

  set refused($tech) [add_cell AND3x1 ${tech}_refused [list A $request B $capture C $nreset]]
  set refused_n($tech) [add_cell NAND3x1 ${tech}_refused_n [list A $request B $capture C $nreset]]
  unset path
}

# Take a refused NR arm's occasions, NR_REPEAT.OCCASIONS from the live
# configuration (settings bits 127:125)
for {set bit 0} {$bit < 3} {incr bit} {
  set occasion [pin_net [register "u_regs.clk_settings\[[expr {125 + $bit}]\]\$_DFFE_PP_"] QN]
  set addend($bit) [add_cell NOR2x1 nr_addend_$bit [list A $refused_n(nr) B $occasion]]
}

# Count a refused LTE arm as one more overrun
# The release's next state is reset ? 0 : count + increment. The enable is
# the increment outside reset, and a refused arm only comes outside reset,
# so the carry of the added one into bit k is refused & (count bit 0 ^
# enable) & count bits 1 to k-1, all of which settle before the release's
# next state does.
set registers [next_state u_scheduler.lte_overruns 16]
set d [lmap register $registers {lindex $register 1}]
set qn [lmap register $registers {lindex $register 2}]
set enable [counter_enable u_scheduler.lte_overruns 16 $resets]
puts "eco: LTE counter enable [$enable getName]"
set low_n [add_cell XOR2x1 lte_count_low_n [list A [lindex $qn 0] B $enable]]
set next [list [add_cell XOR2x1 lte_count_0 [list A [lindex $d 0] B $refused(lte)]]]
set carry [add_cell NOR2x1 lte_count_carry_1 [list A $low_n B $refused_n(lte)]]
lappend next [add_cell XOR2x1 lte_count_1 [list A [lindex $d 1] B $carry]]
set ones_n [lindex $qn 1]
for {set bit 2} {$bit < 16} {incr bit} {
  if {$bit > 2} {
    set ones_n [add_cell OR2x2 lte_count_ones_n_$bit [list A $ones_n B [lindex $qn [expr {$bit - 1}]]]]
  }
  set carry [add_cell NOR3x1 lte_count_carry_$bit [list A $low_n B $refused_n(lte) C $ones_n]]
  lappend next [add_cell XOR2x1 lte_count_$bit [list A [lindex $d $bit] B $carry]]
}
set_next $registers $next
puts "eco: LTE_OVERRUNS counts a refused arm"

# Add the refused NR occasions to NR_OVERRUNS
# Bits 3:0 add with carry lookahead on the release's next state. Above bit
# 3 the release's count bits are all ones exactly when bit 3 is one and the
# counter's own bits above it are ones, as for LTE. The carry into them,
# the lookahead carry with bit 3, is worked out from the counter's outputs
# for both values of the enable and chosen by the enable, because the
# release's next state settles too late for it.
set registers [next_state u_scheduler.nr_overruns 16]
set d [lmap register $registers {lindex $register 1}]
set qn [lmap register $registers {lindex $register 2}]
set enable [counter_enable u_scheduler.nr_overruns 16 $resets]
puts "eco: NR counter enable [$enable getName]"

# Carry out of a 3-bit add of the refused occasions: carry_out TAG BIT0 BIT1 BIT2
proc carry_out {tag bit0 bit1 bit2} {
  global addend
  set carry [add_cell AND2x2 ${tag}_generate_0 [list A $bit0 B $addend(0)]]
  foreach bit {1 2} data [list $bit1 $bit2] {
    set propagate [add_cell OR2x2 ${tag}_propagate_$bit [list A $data B $addend($bit)]]
    set generate [add_cell AND2x2 ${tag}_generate_$bit [list A $data B $addend($bit)]]
    set carry [add_cell AO21x1 ${tag}_carry_[expr {$bit + 1}] [list A1 $propagate A2 $carry B $generate]]
  }
  return $carry
}

# Add to bits 3:0 of the release's next state
set next [list [add_cell XOR2x1 nr_count_0 [list A [lindex $d 0] B $addend(0)]]]
set carry [add_cell AND2x2 nr_count_generate_0 [list A [lindex $d 0] B $addend(0)]]
for {set bit 1} {$bit < 3} {incr bit} {
  set half [add_cell XOR2x1 nr_count_half_$bit [list A [lindex $d $bit] B $addend($bit)]]
  lappend next [add_cell XOR2x1 nr_count_$bit [list A $half B $carry]]
  set propagate [add_cell OR2x2 nr_count_propagate_$bit [list A [lindex $d $bit] B $addend($bit)]]
  set generate [add_cell AND2x2 nr_count_generate_$bit [list A [lindex $d $bit] B $addend($bit)]]
  set carry [add_cell AO21x1 nr_count_carry_[expr {$bit + 1}] [list A1 $propagate A2 $carry B $generate]]
}
lappend next [add_cell XOR2x1 nr_count_3 [list A [lindex $d 3] B $carry]]

# Work out the carry above bit 3 without the enable: the counter's low
# bits as they are, and as the release's increment leaves them
lassign $qn qn0 qn1 qn2 qn3
set kept [lmap bit {0 1 2 3} {add_cell INVx1 nr_count_kept_$bit [list A [lindex $qn $bit]]}]
set kept_carry [carry_out nr_count_kept {*}[lrange $kept 0 2]]
set kept_high [add_cell AND2x2 nr_count_kept_high [list A $kept_carry B [lindex $kept 3]]]
set low2 [add_cell NOR2x1 nr_count_stepped_low_2 [list A $qn0 B $qn1]]
set low3 [add_cell NOR3x1 nr_count_stepped_low_3 [list A $qn0 B $qn1 C $qn2]]
set stepped [list $qn0 [add_cell XOR2x1 nr_count_stepped_1 [list A $qn0 B $qn1]] \
  [add_cell XNOR2x1 nr_count_stepped_2 [list A $qn2 B $low2]] [add_cell XNOR2x1 nr_count_stepped_3 [list A $qn3 B $low3]]]
set stepped_carry [carry_out nr_count_stepped {*}[lrange $stepped 0 2]]
set stepped_high [add_cell AND2x2 nr_count_stepped_high [list A $stepped_carry B [lindex $stepped 3]]]

# Choose by the enable, in two copies for the twelve bits above
set enable_n [add_cell INVx1 nr_count_enable_n [list A $enable]]
foreach copy {0 1} {
  set high_n($copy) [add_cell AOI22x1 nr_count_high_n_$copy [list A1 $enable A2 $stepped_high B1 $enable_n B2 $kept_high]]
}
lappend next [add_cell XOR2x1 nr_count_4 [list A [lindex $d 4] B [add_cell INVx1 nr_count_carry_4 [list A $high_n(0)]]]]
set ones_n [lindex $qn 4]
for {set bit 5} {$bit < 16} {incr bit} {
  if {$bit > 5} {
    set ones_n [add_cell OR2x2 nr_count_ones_n_$bit [list A $ones_n B [lindex $qn [expr {$bit - 1}]]]]
  }
  set carry [add_cell NOR2x1 nr_count_carry_$bit [list A $ones_n B $high_n([expr {$bit > 10}])]]
  lappend next [add_cell XOR2x1 nr_count_$bit [list A [lindex $d $bit] B $carry]]
}
set_next $registers $next
puts "eco: NR_OVERRUNS counts the refused occasions"

# Add a refused LTE arm to the pending LTE header count, saturating at 15
set registers [next_state {u_scheduler.pending_overruns[0]} 4]
lassign [buffered [lmap register $registers {lindex $register 1}] lte_pending_next] d0 d1 d2 d3
set carry1 [add_cell AND2x2 lte_pending_carry_1 [list A $refused(lte) B $d0]]
set carry2 [add_cell AND3x1 lte_pending_carry_2 [list A $refused(lte) B $d0 C $d1]]
set carry3 [add_cell AND4x1 lte_pending_carry_3 [list A $refused(lte) B $d0 C $d1 D $d2]]
set full [add_cell AND5x1 lte_pending_full [list A $refused(lte) B $d0 C $d1 D $d2 E $d3]]
set next {}
foreach bit {0 1 2} data [list $d0 $d1 $d2] carry [list $refused(lte) $carry1 $carry2] {
  set sum [add_cell XOR2x1 lte_pending_sum_$bit [list A $data B $carry]]
  lappend next [add_cell OR2x2 lte_pending_$bit [list A $sum B $full]]
}
lappend next [add_cell OR2x2 lte_pending_3 [list A $d3 B $carry3]]
set_next $registers $next
puts "eco: the LTE header count takes a refused arm"

# Add the refused NR occasions to the pending NR header count, saturating
# at 15: a carry out of bit 3 sets every bit. The carry into bit 2 is one
# complex gate, so that every bit settles three gates after the release's
# next state.
set registers [next_state {u_scheduler.pending_overruns[1]} 4]
lassign [buffered [lmap register $registers {lindex $register 1}] nr_pending_next] d0 d1 d2 d3
set carry1 [add_cell AND2x2 nr_pending_carry_1 [list A $d0 B $addend(0)]]
set carry2 [add_cell AO332x1 nr_pending_carry_2 [list A1 $d1 A2 $d0 A3 $addend(0) B1 $addend(1) B2 $d0 B3 $addend(0) C1 $d1 C2 $addend(1)]]
set sums [list [add_cell XOR2x1 nr_pending_sum_0 [list A $d0 B $addend(0)]]]
foreach bit {1 2} data [list $d1 $d2] carry [list $carry1 $carry2] {
  set half [add_cell XOR2x1 nr_pending_half_$bit [list A $data B $addend($bit)]]
  lappend sums [add_cell XOR2x1 nr_pending_sum_$bit [list A $half B $carry]]
}
set propagate [add_cell OR2x2 nr_pending_propagate_2 [list A $d2 B $addend(2)]]
set generate [add_cell AND2x2 nr_pending_generate_2 [list A $d2 B $addend(2)]]
set carry3 [add_cell AO21x1 nr_pending_carry_3 [list A1 $propagate A2 $carry2 B $generate]]
set next {}
foreach bit {0 1 2} sum $sums {
  lappend next [add_cell AO21x1 nr_pending_$bit [list A1 $d3 A2 $carry3 B $sum]]
}
lappend next [add_cell OR2x2 nr_pending_3 [list A $d3 B $carry3]]
set_next $registers $next
puts "eco: the NR header count takes the refused occasions"
puts "eco: [llength $::eco_cells] cells added, [dict size $::eco_nets] nets touched"

# Place each new cell at the centre of the cells that it connects, then
# legalize with every start cell locked, so that only new cells move
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lappend found $other_inst
      }
    }
  }
  return $found
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [lreverse $::eco_cells] {
    set near [neighbours $inst]
    if {[llength $near]} {
      $inst setLocation {*}[centre $near]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $::eco_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  set target([$inst getName]) [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moves {}
foreach inst $::eco_cells {
  lassign $target([$inst getName]) x y
  lassign [$inst getLocation] new_x new_y
  lappend moves [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
}
puts [format "eco: new cells legalized, largest move %.2f um" [tcl::mathfunc::max {*}$moves]]
global_connect

# Route the touched nets again
dict for {name net} $::eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set reports $::env(REPORTS_DIR)
set drc_report $reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set rounds 1
while {[check_antennas] && $rounds <= 5} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  incr rounds
}
source $::env(PRACH_ROOT)/flow/route_repair.tcl
check_antennas -report_file $reports/drt_antennas.log

# Write the edited database and the list of new cells
write_db $::env(ECO_RESULT_DB)
set stream [open $reports/eco_cells.txt w]
foreach inst $::eco_cells {
  lassign [$inst getLocation] x y
  puts $stream [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $stream
set stream [open $reports/eco_nets.txt w]
puts $stream [join [lsort [dict keys $::eco_nets]] "\n"]
close $stream
puts "eco: wrote $::env(ECO_RESULT_DB)"
