include = ["signoff/prach.limits.toml", "signoff/prach.common.toml"]
design = "design.json"

# The gate-level run of the reset test on the final netlist, with its tree
# and hold buffers, took 36 minutes on release 1.1's layout. With 390 gated
# clocks the simulator runs the final netlist about 1.5 times slower, and in
# run power-02 that run had no verdict within the time-out that patience 2
# gave (20 minutes), so the time-outs are four times as long
patience = 8

# Build folder of the layout: make signoff uses build/flow, trials name
# their own with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/results/synth/prach.v"
def = "$build/results/final/prach.def"
gds = "$build/results/final/prach.gds"

# Power recovery goals of release 1.3, against release 1.2 (run eco-02)
# Release 1.2's logic power was 132.158 - 84.497 = 47.661 mW on the
# workload, so four fifths of it is 38.128 mW. The macros' figure adds
# each memory's specified power to its typical-only Liberty power, which
# charges the clock pin on every edge whatever the enable does, so it is
# recorded as an estimate and judged by the memories' access counts instead.
# These bounds come from typical-corner figures, while the limits now read
# power at the slow corner, where release 1.3's layout gives 27.62 mW of
# logic power (112.12 mW in all), so they hold as regression bounds only.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 38.128

[[goal]]
figure = "synth_cells"
max = 118429

[[goal]]
figure = "cell_area_um2"
max = 21735

[[goal]]
figure = "power_mw"

[[goal]]
figure = "macro_power_mw"
