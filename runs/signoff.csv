name,figure,value
ulbf_beam,bench_cycles,1500
ulbf_beam,bench_partition_latency_smp_cycles,5
ulbf_beam,bench_uplink_throughput_pct,100
ulbf_beam,cell_area_um2,5737.22
ulbf_beam,core_area_um2,8220.57
ulbf_beam,die_area_um2,8640.71
ulbf_beam,excepted_endpoints,0
ulbf_beam,exceptions,4
ulbf_beam,hold_slack_ns,0.008994
ulbf_beam,period_ns,0.813802
ulbf_beam,power_mw,20.1949
ulbf_beam,setup_slack_ns,0.006364
ulbf_beam,synth_cells,35110
ulbf_beam,timed_endpoints,18684
ulbf_beam,wire_length_um,159481
ulbf_top,bench_latency_smp_cycles,8
ulbf_top,bench_uplink_throughput_pct,100
ulbf_top,cell_area_um2,1967.18
ulbf_top,core_area_um2,48528.3
ulbf_top,die_area_um2,48528.3
ulbf_top,excepted_endpoints,48
ulbf_top,exceptions,9
ulbf_top,hold_slack_ns,0.016577
ulbf_top,latency_spread_smp_cycles,0
ulbf_top,max_delays_ns,0.813802
ulbf_top,period_ns,0.813802
ulbf_top,power_mw,137.584
ulbf_top,setup_slack_ns,0.0409
ulbf_top,synth_cells,7361
ulbf_top,timed_endpoints,10796
ulbf_top,wire_length_um,416011
