name,figure,value
ingoda_tae,bench_aggregate_msps,90
ingoda_tae,bench_release_latency_cycles,13
ingoda_tae,cell_area_um2,1.19357e+06
ingoda_tae,core_area_um2,4.76991e+06
ingoda_tae,die_area_um2,4.8451e+06
ingoda_tae,excepted_endpoints,1044
ingoda_tae,exceptions,24
ingoda_tae,hold_slack_ns,0.082637
ingoda_tae,max_delays_ns,158.695
ingoda_tae,period_ns,8.695
ingoda_tae,power_mw,66.5392
ingoda_tae,setup_slack_ns,0.10103
ingoda_tae,synth_cells,57177
ingoda_tae,timed_endpoints,49645
ingoda_tae,wire_length_um,3.84551e+06
ingoda_tae_eco1,bench_aggregate_msps,90
ingoda_tae_eco1,bench_release_latency_cycles,13
ingoda_tae_eco1,cell_area_um2,1.19357e+06
ingoda_tae_eco1,core_area_um2,4.76991e+06
ingoda_tae_eco1,die_area_um2,4.8451e+06
ingoda_tae_eco1,excepted_endpoints,1062
ingoda_tae_eco1,exceptions,29
ingoda_tae_eco1,hold_slack_ns,0.082637
ingoda_tae_eco1,max_delays_ns,158.695
ingoda_tae_eco1,period_ns,8.695
ingoda_tae_eco1,power_mw,66.6089
ingoda_tae_eco1,setup_slack_ns,0.10103
ingoda_tae_eco1,synth_cells,57177
ingoda_tae_eco1,timed_endpoints,70936
ingoda_tae_eco1,wire_length_um,3.84551e+06
ingoda_tae_eco2,bench_aggregate_msps,90
ingoda_tae_eco2,bench_release_latency_cycles,13
ingoda_tae_eco2,cell_area_um2,1.24134e+06
ingoda_tae_eco2,core_area_um2,4.76991e+06
ingoda_tae_eco2,die_area_um2,4.8451e+06
ingoda_tae_eco2,excepted_endpoints,1062
ingoda_tae_eco2,exceptions,29
ingoda_tae_eco2,hold_slack_ns,0.08258
ingoda_tae_eco2,max_delays_ns,158.695
ingoda_tae_eco2,period_ns,8.695
ingoda_tae_eco2,power_mw,66.619
ingoda_tae_eco2,setup_slack_ns,0.10096
ingoda_tae_eco2,synth_cells,57177
ingoda_tae_eco2,timed_endpoints,70936
ingoda_tae_eco2,wire_length_um,3.86969e+06
ingoda_tae_eco3,bench_aggregate_msps,90
ingoda_tae_eco3,bench_release_latency_cycles,13
ingoda_tae_eco3,cell_area_um2,1.24134e+06
ingoda_tae_eco3,core_area_um2,4.76991e+06
ingoda_tae_eco3,die_area_um2,4.8451e+06
ingoda_tae_eco3,excepted_endpoints,1062
ingoda_tae_eco3,exceptions,29
ingoda_tae_eco3,hold_slack_ns,0.050403
ingoda_tae_eco3,max_delays_ns,158.695
ingoda_tae_eco3,period_ns,8.695
ingoda_tae_eco3,power_mw,66.5109
ingoda_tae_eco3,setup_slack_ns,0.081381
ingoda_tae_eco3,synth_cells,57177
ingoda_tae_eco3,timed_endpoints,70936
ingoda_tae_eco3,wire_length_um,3.87731e+06
ingoda_tae_s8,bench_aggregate_msps,90
ingoda_tae_s8,bench_release_latency_cycles,13
ingoda_tae_s8,cell_area_um2,1.51166e+06
ingoda_tae_s8,core_area_um2,5.78146e+06
ingoda_tae_s8,die_area_um2,5.86425e+06
ingoda_tae_s8,excepted_endpoints,1168
ingoda_tae_s8,exceptions,29
ingoda_tae_s8,hold_slack_ns,0.051861
ingoda_tae_s8,max_delays_ns,158.695
ingoda_tae_s8,period_ns,8.695
ingoda_tae_s8,power_mw,77.9284
ingoda_tae_s8,setup_slack_ns,0.106072
ingoda_tae_s8,synth_cells,65975
ingoda_tae_s8,timed_endpoints,85502
ingoda_tae_s8,wire_length_um,4.85205e+06
ingoda_tae_s8_gated,bench_aggregate_msps,90
ingoda_tae_s8_gated,bench_release_latency_cycles,13
ingoda_tae_s8_gated,cell_area_um2,1.47459e+06
ingoda_tae_s8_gated,core_area_um2,5.78146e+06
ingoda_tae_s8_gated,die_area_um2,5.86425e+06
ingoda_tae_s8_gated,excepted_endpoints,1170
ingoda_tae_s8_gated,exceptions,28
ingoda_tae_s8_gated,hold_slack_ns,0.025657
ingoda_tae_s8_gated,max_delays_ns,158.695
ingoda_tae_s8_gated,period_ns,8.695
ingoda_tae_s8_gated,power_mw,47.271
ingoda_tae_s8_gated,setup_slack_ns,0.03609
ingoda_tae_s8_gated,synth_cells,57150
ingoda_tae_s8_gated,timed_endpoints,100154
ingoda_tae_s8_gated,wire_length_um,4.65217e+06
