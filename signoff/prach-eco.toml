include = ["signoff/prach.limits.toml", "signoff/prach.common.toml"]
name = "prach-eco"
design = "eco/design.json"
# The bench has two more runs than the release's, so the gate-level runs take
# longer still
patience = 3

# Release 1.2: the refused-arm ECO on release 1.1's routed layout. release
# is the build folder of the release layout, eco the folder of the ECO's
# synthesized RTL and edited layout.
[vars]
release = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/results/synth/prach.v"
def = "$eco/results/final/prach.def"
gds = "$eco/results/final/prach.gds"

# The ECO starts from the release's routed layout and keeps all of it but
# the new cells and the wires of the nets that they join
[frozen]
start = "$release/results/final/prach.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Size of the edit: 172 new gates, no start cell moved, removed or resized.
# The edit joins 263 nets, and the detailed router may move a few
# neighbouring wires aside, so up to a quarter more are allowed.
[[goal]]
figure = "cells_added"
max = 172

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 329
