# Repair settings of the layout tool

# Raise the effort of the placement repair
# At normal effort the placement repair stopped at -72.8 ps and left the
# datapath to the repair after the tree, which then swapped 21,000 cells to
# a faster threshold voltage. At high effort it reached -21.2 ps in 64 s.
proc prach_placed_effort {} {
  set_effort high
}

# Return to normal effort for the later stages
proc prach_default_effort {} {
  set_effort normal
}
