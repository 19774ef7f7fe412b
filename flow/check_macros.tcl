# Macro legality after macro placement

source $::env(PRACH_ROOT)/flow/checks.tcl
prach_check_macros macro_place
