# Scan controls left free in the flow

# Free scan_en, which the functional SDC holds at 0, so that repair buffers
# it and sees the shift paths. Every later stage reads the SDC written after
# this hook. test_mode stays at 0, because its reset bypass is timed only in
# the shift mode.
unset_case_analysis [get_ports scan_en]

# Keep the terms of the reset synchronizers' test-mode selects as written
# A repair that rebuilt them with the logic behind them would let the raw
# resets reach that logic again in functional mode, where case analysis on
# test_mode no longer cuts them.
set select_terms [get_nets -hierarchical {*_sync.reset_bypass *_sync.reset_synchronized *_sync.port_bypass* *_sync.port_synchronized*}]
if {[llength $select_terms] < 6} {
  error "scan_controls: only [llength $select_terms] reset select terms found"
}
set_dont_touch $select_terms

source $::env(PRACH_ROOT)/flow/checks.tcl
prach_check_constraints synth
