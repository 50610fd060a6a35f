name,figure,value
granadilla,bench_broadcast_rows_per_cycle,1
granadilla,bench_scatter_latency_cycles,6
granadilla,bench_scatter_rows_per_cycle,3.017
granadilla,cell_area_um2,8470.16
granadilla,core_area_um2,53025.9
granadilla,die_area_um2,54096
granadilla,excepted_endpoints,1760
granadilla,exceptions,10
granadilla,hold_slack_ns,0.008088
granadilla,max_delays_ns,0.943
granadilla,period_ns,0.943
granadilla,power_mw,104.3
granadilla,setup_slack_ns,0.063261
granadilla,synth_cells,43385
granadilla,timed_endpoints,58024
granadilla,wire_length_um,584435
