name,figure,value
prach,bench_lte_report_cycles,142349
prach,bench_nr_report_cycles,19356
prach,bench_sample_stall_cycles,0
prach,cell_area_um2,19526.9
prach,core_area_um2,71875.4
prach,die_area_um2,74276.8
prach,excepted_endpoints,6984
prach,exceptions,9
prach,hold_slack_ns,0.005002
prach,logic_power_mw,27.1715
prach,max_delays_ns,10.9042
prach,period_ns,0.904224
prach,power_mw,111.669
prach,setup_slack_ns,0.021758
prach,synth_cells,101528
prach,timed_endpoints,127454
prach,wire_length_um,708225
prach-eco,bench_lte_report_cycles,142349
prach-eco,bench_nr_report_cycles,19356
prach-eco,bench_sample_stall_cycles,0
prach-eco,cell_area_um2,21735
prach-eco,core_area_um2,71875.4
prach-eco,die_area_um2,74276.8
prach-eco,excepted_endpoints,6976
prach-eco,exceptions,9
prach-eco,hold_slack_ns,0.00355
prach-eco,max_delays_ns,10.9042
prach-eco,period_ns,0.904224
prach-eco,power_mw,132.158
prach-eco,setup_slack_ns,0.019598
prach-eco,synth_cells,118429
prach-eco,timed_endpoints,126785
prach-eco,wire_length_um,775676
