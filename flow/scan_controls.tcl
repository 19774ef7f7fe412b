# Scan controls left free in the flow

# Free scan_en, which the functional SDC holds at 0, so that repair buffers
# it and sees the shift paths. Every later stage reads the SDC written after
# this hook. test_mode stays at 0, because its reset bypass is timed only in
# the shift mode.
unset_case_analysis [get_ports scan_en]


source $::env(PRACH_ROOT)/flow/checks.tcl
prach_check_constraints synth
