# Supply check after the grid

source $::env(PRACH_ROOT)/flow/rail_vias.tcl
source $::env(PRACH_ROOT)/flow/checks.tcl
prach_check_supplies pdn
