name,figure,value
channel_pyramid,bench_cycles,20128
channel_pyramid,bench_input_rate_pct,100
channel_pyramid,bench_output_rate_pct,100
channel_pyramid,cell_area_um2,898260
channel_pyramid,clock_register_power_mw,73.3839
channel_pyramid,core_area_um2,7.94747e+06
channel_pyramid,die_area_um2,8.18435e+06
channel_pyramid,excepted_endpoints,138
channel_pyramid,exceptions,13
channel_pyramid,hold_slack_ns,0.073663
channel_pyramid,max_delays_ns,9.433
channel_pyramid,period_ns,9.433
channel_pyramid,power_mw,219.064
channel_pyramid,setup_slack_ns,0.558551
channel_pyramid,synth_cells,58690
channel_pyramid,timed_endpoints,77226
channel_pyramid,wire_length_um,4.41393e+06
channel_pyramid-eco1,bench_cycles,20128
channel_pyramid-eco1,bench_input_rate_pct,100
channel_pyramid-eco1,bench_output_rate_pct,100
channel_pyramid-eco1,cell_area_um2,878877
channel_pyramid-eco1,clock_register_power_mw,74.2931
channel_pyramid-eco1,core_area_um2,7.94747e+06
channel_pyramid-eco1,die_area_um2,8.18435e+06
channel_pyramid-eco1,excepted_endpoints,180
channel_pyramid-eco1,exceptions,15
channel_pyramid-eco1,hold_slack_ns,0.094994
channel_pyramid-eco1,max_delays_ns,9.433
channel_pyramid-eco1,period_ns,9.433
channel_pyramid-eco1,power_mw,220.951
channel_pyramid-eco1,setup_slack_ns,0.160806
channel_pyramid-eco1,synth_cells,58690
channel_pyramid-eco1,timed_endpoints,77103
channel_pyramid-eco1,wire_length_um,4.76834e+06
