name,figure,value
cfc_bank,bench_fill_cycles_per_frame,2
cfc_bank,bench_fill_latency_cycles,9
cfc_bank,bench_hit_latency_cycles,7
cfc_bank,bench_hit_throughput_pct,100
cfc_bank,bench_idle_end_ns,12627.4
cfc_bank,bench_idle_start_ns,10809.4
cfc_bank,bench_workload_end_ns,10800.3
cfc_bank,bench_workload_start_ns,8065.1
cfc_bank,cell_area_um2,2946.17
cfc_bank,core_area_um2,16482.6
cfc_bank,die_area_um2,17060.2
cfc_bank,excepted_endpoints,4
cfc_bank,exceptions,6
cfc_bank,hold_slack_ns,0.001249
cfc_bank,max_delays_ns,10.909
cfc_bank,period_ns,0.909
cfc_bank,power_mw,23.5115
cfc_bank,setup_slack_ns,0.009037
cfc_bank,synth_cells,15802
cfc_bank,timed_endpoints,18510
cfc_bank,wire_length_um,323010
cfc_codec,bench_fill_cycles_per_frame,2
cfc_codec,bench_fill_latency_cycles,9
cfc_codec,bench_hit_latency_cycles,7
cfc_codec,bench_hit_throughput_pct,100
cfc_codec,bench_idle_end_ns,12627.4
cfc_codec,bench_idle_start_ns,10809.4
cfc_codec,bench_workload_end_ns,10800.3
cfc_codec,bench_workload_start_ns,8065.1
cfc_codec,cell_area_um2,3662.47
cfc_codec,core_area_um2,18198.6
cfc_codec,die_area_um2,18858.1
cfc_codec,excepted_endpoints,4
cfc_codec,exceptions,6
cfc_codec,hold_slack_ns,0.002994
cfc_codec,max_delays_ns,10.909
cfc_codec,period_ns,0.909
cfc_codec,power_mw,8.15179
cfc_codec,setup_slack_ns,0.005931
cfc_codec,synth_cells,22826
cfc_codec,timed_endpoints,18762
cfc_codec,wire_length_um,400885
grumium_cfc,bench_fill_cycles_per_frame,2
grumium_cfc,bench_fill_latency_cycles,9
grumium_cfc,bench_hit_latency_cycles,7
grumium_cfc,bench_hit_throughput_pct,100
grumium_cfc,bench_idle_end_ns,12627.4
grumium_cfc,bench_idle_start_ns,10809.4
grumium_cfc,bench_workload_end_ns,10800.3
grumium_cfc,bench_workload_start_ns,8065.1
grumium_cfc,cell_area_um2,7587.96
grumium_cfc,core_area_um2,118024
grumium_cfc,die_area_um2,121340
grumium_cfc,excepted_endpoints,344
grumium_cfc,exceptions,18
grumium_cfc,hold_slack_ns,-0.022502
grumium_cfc,max_delays_ns,10.909
grumium_cfc,period_ns,0.909
grumium_cfc,power_mw,115.394
grumium_cfc,setup_slack_ns,-0.116985
grumium_cfc,synth_cells,35525
grumium_cfc,timed_endpoints,48862
grumium_cfc,wire_length_um,1.37048e+06
