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
granadilla_1200,bench_broadcast_rows_per_cycle,1
granadilla_1200,bench_scatter_latency_cycles,6
granadilla_1200,bench_scatter_rows_per_cycle,3.017
granadilla_1200,cell_area_um2,8556.68
granadilla_1200,core_area_um2,53025.9
granadilla_1200,die_area_um2,54096
granadilla_1200,excepted_endpoints,1772
granadilla_1200,exceptions,10
granadilla_1200,hold_slack_ns,0.006346
granadilla_1200,max_delays_ns,0.833
granadilla_1200,period_ns,0.833
granadilla_1200,power_mw,118.147
granadilla_1200,setup_slack_ns,0.026829
granadilla_1200,synth_cells,43754
granadilla_1200,timed_endpoints,58060
granadilla_1200,wire_length_um,579566
granadilla_eco,bench_broadcast_rows_per_cycle,1
granadilla_eco,bench_scatter_latency_cycles,6
granadilla_eco,bench_scatter_rows_per_cycle,3.017
granadilla_eco,cell_area_um2,8509.97
granadilla_eco,core_area_um2,53025.9
granadilla_eco,die_area_um2,54096
granadilla_eco,excepted_endpoints,1772
granadilla_eco,exceptions,10
granadilla_eco,hold_slack_ns,0.006645
granadilla_eco,max_delays_ns,0.943
granadilla_eco,period_ns,0.943
granadilla_eco,power_mw,104.303
granadilla_eco,setup_slack_ns,0.051598
granadilla_eco,synth_cells,43424
granadilla_eco,timed_endpoints,58060
granadilla_eco,wire_length_um,586602
granadilla_q1k,bench_broadcast_build_rows,4096
granadilla_q1k,bench_broadcast_rows_per_cycle,1
granadilla_q1k,bench_scatter_latency_cycles,6
granadilla_q1k,bench_scatter_rows_per_cycle,3.017
granadilla_q1k,cell_area_um2,8511.89
granadilla_q1k,core_area_um2,75409.6
granadilla_q1k,die_area_um2,76650
granadilla_q1k,excepted_endpoints,1776
granadilla_q1k,exceptions,10
granadilla_q1k,hold_slack_ns,0.006778
granadilla_q1k,max_delays_ns,0.943
granadilla_q1k,period_ns,0.943
granadilla_q1k,power_mw,128.4
granadilla_q1k,setup_slack_ns,0.058739
granadilla_q1k,synth_cells,44774
granadilla_q1k,timed_endpoints,60256
granadilla_q1k,wire_length_um,681120
granadilla_revb,bench_broadcast_rows_per_cycle,1
granadilla_revb,bench_scatter_latency_cycles,6
granadilla_revb,bench_scatter_rows_per_cycle,3.017
granadilla_revb,cell_area_um2,8323.75
granadilla_revb,core_area_um2,53025.9
granadilla_revb,die_area_um2,54096
granadilla_revb,excepted_endpoints,1772
granadilla_revb,exceptions,10
granadilla_revb,hold_slack_ns,0.006951
granadilla_revb,max_delays_ns,0.943
granadilla_revb,period_ns,0.943
granadilla_revb,power_mw,103.739
granadilla_revb,setup_slack_ns,0.069297
granadilla_revb,standard_cell_power_mw,29.1663
granadilla_revb,synth_cells,43424
granadilla_revb,timed_endpoints,58060
granadilla_revb,wire_length_um,590016
granadilla_revb1,bench_broadcast_rows_per_cycle,1
granadilla_revb1,bench_scatter_latency_cycles,6
granadilla_revb1,bench_scatter_rows_per_cycle,3.017
granadilla_revb1,cell_area_um2,8323.75
granadilla_revb1,core_area_um2,53025.9
granadilla_revb1,die_area_um2,54096
granadilla_revb1,excepted_endpoints,1776
granadilla_revb1,exceptions,10
granadilla_revb1,hold_slack_ns,0.006951
granadilla_revb1,max_delays_ns,0.943
granadilla_revb1,period_ns,0.943
granadilla_revb1,power_mw,103.739
granadilla_revb1,setup_slack_ns,0.069226
granadilla_revb1,standard_cell_power_mw,29.1657
granadilla_revb1,synth_cells,43336
granadilla_revb1,timed_endpoints,58064
granadilla_revb1,wire_length_um,590656
granadilla_revc,bench_broadcast_rows_per_cycle,1
granadilla_revc,bench_scatter_latency_cycles,6
granadilla_revc,bench_scatter_rows_per_cycle,3.017
granadilla_revc,cell_area_um2,8372.74
granadilla_revc,core_area_um2,53025.9
granadilla_revc,die_area_um2,54096
granadilla_revc,excepted_endpoints,1776
granadilla_revc,exceptions,10
granadilla_revc,hold_slack_ns,0.007639
granadilla_revc,max_delays_ns,0.943
granadilla_revc,period_ns,0.943
granadilla_revc,power_mw,103.885
granadilla_revc,setup_slack_ns,0.066487
granadilla_revc,synth_cells,43710
granadilla_revc,timed_endpoints,58064
granadilla_revc,wire_length_um,586483
