# Setup repair after placement

# Repair setup with ideal clocks once the chains are stitched, so that
# placed timing already counts scan, OCV and uncertainty. Hold waits for the
# clock tree. The repair runs at a higher effort here only, because at the
# default it left the datapath 73 ps short for the stages after the tree,
# which then sized the same paths again.
source $::env(REPAIR_SETTINGS_TCL)
prach_placed_effort
repair_timing_helper -setup
prach_default_effort
