name,figure,value
ulbf_beam,bench_cycles,1500
ulbf_beam,bench_partition_latency_smp_cycles,5
ulbf_beam,bench_uplink_throughput_pct,100
ulbf_beam,cell_area_um2,5347.23
ulbf_beam,core_area_um2,8014.16
ulbf_beam,die_area_um2,8429.05
ulbf_beam,excepted_endpoints,0
ulbf_beam,exceptions,4
ulbf_beam,hold_slack_ns,0.004195
ulbf_beam,period_ns,0.813802
ulbf_beam,power_mw,19.7479
ulbf_beam,setup_slack_ns,0.01588
ulbf_beam,synth_cells,34543
ulbf_beam,timed_endpoints,17628
ulbf_beam,wire_length_um,151983
