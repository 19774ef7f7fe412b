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
# Hold margins by class, from the flow's estimate against the extracted
# sign-off timing at FF on the same layout. At register inputs, functional
# and scan links alike, the estimate was within 2 ps at 95% of the ends
# that came within 30 ps, so they get 5 ps for that and 5 ps for what an
# upper level loses. The memories' inputs, whose typical-only views came out
# up to 60 ps worse, keep 30 ps in all: the extra margin goes on their clock
# pins after the tree.
export HOLD_SLACK_MARGIN = 10
export MEMORY_HOLD_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# Detailed route
# A few markers can stay where many nets meet near the south pins. The hook
# routes the nets around them again.
export POST_DETAIL_ROUTE_TCL = $(PRACH_ROOT)/flow/route_repair.tcl

# Finishing
# The fakeregfile has no layout, like the other memories.
export GDS_ALLOW_EMPTY = fake.*
