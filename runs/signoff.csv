name,figure,value
channel_pyramid,cell_area_um2,892194
channel_pyramid,core_area_um2,7.94747e+06
channel_pyramid,die_area_um2,8.18435e+06
channel_pyramid,hold_slack_ns,0.089147
channel_pyramid,period_ns,9.433
channel_pyramid,power_mw,294.84
channel_pyramid,setup_slack_ns,0.391947
channel_pyramid,synth_cells,60495
