# Repair settings of the layout tool

# Raise the effort of the placement repair
# At normal effort the placement repair stopped at -72.8 ps and left the
# datapath to the repair after the tree, which then swapped 21,000 cells to
# a faster threshold voltage. At high effort it reached -21.2 ps in 64 s.
proc prach_placed_effort {} {
  set_effort high
}

# Keep a buffer at every port through every repair
# The repair inside timing-driven global placement took out the input
# buffer of sample_tvalid and left the port on an AND gate (port_buffers of
# the sign-off's electrical check, run flow-08). The setting is stored in
# the design, so it holds from global placement to the end.
proc prach_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Return to normal effort for the later stages
proc prach_default_effort {} {
  set_effort normal
}
