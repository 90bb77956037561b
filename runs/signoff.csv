name,figure,value
rsf_fabric,bench_cycles,16512
rsf_fabric,bench_far_latency_cycles,10
rsf_fabric,bench_shaped_far_latency_cycles,10
rsf_fabric,cell_area_um2,3633.96
rsf_fabric,core_area_um2,127046
rsf_fabric,die_area_um2,127729
rsf_fabric,excepted_endpoints,0
rsf_fabric,exceptions,2
rsf_fabric,hold_slack_ns,0.009765
rsf_fabric,period_ns,0.84
rsf_fabric,power_mw,588.131
rsf_fabric,setup_slack_ns,-0.00488
rsf_fabric,synth_cells,17752
rsf_fabric,timed_endpoints,34624
rsf_fabric,wire_length_um,355955
rsf_station,bench_cycles,16512
rsf_station,bench_far_latency_cycles,10
rsf_station,bench_shaped_far_latency_cycles,10
rsf_station,cell_area_um2,4016.45
rsf_station,core_area_um2,11577.3
rsf_station,die_area_um2,12546.8
rsf_station,excepted_endpoints,0
rsf_station,exceptions,2
rsf_station,hold_slack_ns,0.000491
rsf_station,period_ns,0.84
rsf_station,power_mw,70.7881
rsf_station,setup_slack_ns,-0.021542
rsf_station,synth_cells,19676
rsf_station,timed_endpoints,19822
rsf_station,wire_length_um,329306
