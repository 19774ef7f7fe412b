# Wire values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock value of 51 ohm/um is nearly three times that of M5,
# where the tree is routed, and makes the tree builder add levels.
set_wire_rc -clock -layer M5
