name,figure,value
bkr_layer,bench_cycles_per_pixel,8
bkr_layer,cell_area_um2,3577.14
bkr_layer,core_area_um2,26643.5
bkr_layer,die_area_um2,27382.9
bkr_layer,excepted_endpoints,16
bkr_layer,exceptions,8
bkr_layer,hold_slack_ns,0.010745
bkr_layer,period_ns,0.84175
bkr_layer,power_mw,80.4541
bkr_layer,setup_slack_ns,0.105553
bkr_layer,synth_cells,20429
bkr_layer,timed_endpoints,26847
bkr_layer,wire_length_um,344305
bkr_top,bench_cycles_per_pixel,8
bkr_top,cell_area_um2,5461.55
bkr_top,core_area_um2,134924
bkr_top,die_area_um2,134924
bkr_top,excepted_endpoints,676
bkr_top,exceptions,21
bkr_top,hold_slack_ns,0.001234
bkr_top,max_delays_ns,14.8417
bkr_top,period_ns,0.84175
bkr_top,power_mw,361.519
bkr_top,setup_slack_ns,0.031462
bkr_top,synth_cells,25563
bkr_top,timed_endpoints,47785
bkr_top,wire_length_um,388926
