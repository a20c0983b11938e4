name,figure,value
bkr_layer,bench_cycles_per_pixel,8
bkr_layer,cell_area_um2,3481.49
bkr_layer,core_area_um2,26571.5
bkr_layer,die_area_um2,27310.1
bkr_layer,excepted_endpoints,16
bkr_layer,exceptions,8
bkr_layer,hold_slack_ns,0.006861
bkr_layer,period_ns,0.84175
bkr_layer,power_mw,80.1951
bkr_layer,setup_slack_ns,0.07268
bkr_layer,synth_cells,20228
bkr_layer,timed_endpoints,26949
bkr_layer,wire_length_um,345355
bkr_top,bench_cycles_per_pixel,8
bkr_top,cell_area_um2,5062.13
bkr_top,core_area_um2,135008
bkr_top,die_area_um2,135008
bkr_top,excepted_endpoints,676
bkr_top,exceptions,21
bkr_top,hold_slack_ns,0.005939
bkr_top,max_delays_ns,14.8417
bkr_top,period_ns,0.84175
bkr_top,power_mw,360.347
bkr_top,setup_slack_ns,0.031666
bkr_top,synth_cells,25678
bkr_top,timed_endpoints,48031
bkr_top,wire_length_um,384984
