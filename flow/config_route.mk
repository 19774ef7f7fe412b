# Layout settings from the clock tree on

# Clock tree
# The memory clock pins leave the clock nets before the tree is built and
# join it afterwards beside their pins. The SDC is read again once the tree
# stands, so that port delays follow the mean clock arrival.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PRACH_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PRACH_ROOT)/flow/post_cts.tcl
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export MACRO_CLOCK_TAP = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_DELAY = BUFx4_ASAP7_75t_L
export MACRO_CLOCK_DELAYS = 6
# Memory clock buffers stand this far from the pin edge, just past the halo
export MACRO_CLOCK_OFFSET = 1.4
export CLOCK_REPORT = $(FLOW_BUILD)/results/cts/clock_tree.rpt
# Longest clock wire without a buffer, in um
export CLOCK_WIRE_MAX = 60

# Repair at both corners
# The hold margin covers the difference between the flow's estimate and
# the extracted sign-off timing on registers, and the 4 to 6 ps that an
# upper level loses. The memories' inputs, whose typical-only views missed
# by 18 ps more at the fast corner, get the extra margin at their clock
# pins after the tree.
export HOLD_SLACK_MARGIN = 15
export MEMORY_HOLD_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# Detailed route
# A few markers can stay where many nets meet near the south pins. The hook
# routes the nets around them again.
export POST_DETAIL_ROUTE_TCL = $(PRACH_ROOT)/flow/route_repair.tcl

# Finishing
# The fakeregfile has no layout, like the other memories.
export GDS_ALLOW_EMPTY = fake.*
