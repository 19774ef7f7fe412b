# Supply check after the grid

source $::env(PRACH_ROOT)/flow/checks.tcl
prach_check_supplies pdn
