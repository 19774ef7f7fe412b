# PRACH detector, flat block: the specification's limits

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

# The targets hold at the slow corner (SS, 0.63 V, 100 C), the static drop too
[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Per-macro power for the static drop analysis
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_128x64 = 1.5
fakeregfile_64x64 = 1.5

# Clocks by mode: clk is 1,105.92 MHz in func, and both clocks shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.904224
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets by mode
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.452]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Latency bounds and the sample rate, from the workload's FIGURE lines
[[goal]]
figure = "bench_max_lte_report_cycles"
max = 150000

[[goal]]
figure = "bench_max_nr_report_cycles"
max = 25000

[[goal]]
figure = "bench_max_sample_stall_cycles"
max = 0

# Outline fixed at RTL freeze by 53% utilization of the frozen design's
# placed area: die 344.736 x 215.460 um at 1.6 to 1
[[goal]]
figure = "die_area_um2"
min = 73906
max = 74277
