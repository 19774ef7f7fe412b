# Memory clock pins off the clock nets

# Take every clock pin of every macro off its net, so that the tree builder
# does not put the memories on a tree of their own. The post-tree hook hangs
# each one on the register tree beside its pin.
set ::prach_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [string match {*\[*} $pin] || ![get_property [get_pins "[$inst getName]/$pin"] is_register_clock]} {
      continue
    }
    lappend ::prach_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
    incr found
  }
  if {!$found} {
    error "pre_cts: [$inst getName] has no connected clock pin"
  }
}
puts "pre_cts: [llength $::prach_macro_clocks] memory clock pins taken off their nets"
