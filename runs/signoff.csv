name,figure,value
channel_pyramid,bench_cycles,20128
channel_pyramid,bench_input_rate_pct,100
channel_pyramid,bench_output_rate_pct,100
channel_pyramid,cell_area_um2,879362
channel_pyramid,clock_register_power_mw,76.3887
channel_pyramid,core_area_um2,7.94747e+06
channel_pyramid,die_area_um2,8.18435e+06
channel_pyramid,excepted_endpoints,180
channel_pyramid,exceptions,16
channel_pyramid,hold_slack_ns,0.091076
channel_pyramid,max_delays_ns,9.433
channel_pyramid,period_ns,9.433
channel_pyramid,power_mw,222.452
channel_pyramid,setup_slack_ns,0.167018
channel_pyramid,synth_cells,58863
channel_pyramid,timed_endpoints,62802
channel_pyramid,wire_length_um,4.48724e+06
