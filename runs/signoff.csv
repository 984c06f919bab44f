name,figure,value
oswego_zcp,bench_cycles,22679
oswego_zcp,bench_ingress_rate_pct,100
oswego_zcp,bench_misaligned_rate_pct,70.45
oswego_zcp,bench_window_end_ns,168132
oswego_zcp,bench_window_start_ns,40693.8
oswego_zcp,cell_area_um2,1.70712e+06
oswego_zcp,core_area_um2,8.90384e+06
oswego_zcp,die_area_um2,9.0296e+06
oswego_zcp,excepted_endpoints,42718
oswego_zcp,exceptions,8
oswego_zcp,hold_slack_ns,0.056589
oswego_zcp,max_delays_ns,8.928
oswego_zcp,period_ns,8.928
oswego_zcp,power_mw,354.44
oswego_zcp,setup_slack_ns,0.073682
oswego_zcp,synth_cells,78077
oswego_zcp,timed_endpoints,183657
oswego_zcp,wire_length_um,8.06889e+06
