include = ["signoff/prach.limits.toml", "signoff/prach.common.toml"]
design = "design.json"

# The gate-level run of the reset test on the final netlist, with its tree
# and hold buffers, takes over the 20 minutes of the default time-out
patience = 2

# Build folder of the layout: make signoff uses build/flow, trials name
# their own with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/results/synth/prach.v"
def = "$build/results/final/prach.def"
gds = "$build/results/final/prach.gds"
