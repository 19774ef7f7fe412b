`verilator_config
// The clock gate's simulation model holds its enable in a latch, as the cell does
lint_off -rule LATCH -file "*macros/ICGx1_ASAP7_75t_L.v"
