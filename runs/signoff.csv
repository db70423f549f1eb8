name,figure,value
channel_pyramid,bench_cycles,20128
channel_pyramid,bench_input_rate_pct,100
channel_pyramid,bench_output_rate_pct,100
channel_pyramid,cell_area_um2,893107
channel_pyramid,clock_register_power_mw,75.2265
channel_pyramid,core_area_um2,7.94747e+06
channel_pyramid,die_area_um2,8.18435e+06
channel_pyramid,excepted_endpoints,180
channel_pyramid,exceptions,15
channel_pyramid,hold_slack_ns,0.085077
channel_pyramid,max_delays_ns,9.433
channel_pyramid,period_ns,9.433
channel_pyramid,power_mw,220.439
channel_pyramid,setup_slack_ns,0.281838
channel_pyramid,synth_cells,58690
channel_pyramid,timed_endpoints,77283
channel_pyramid,wire_length_um,4.47303e+06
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
