name,figure,value
bkr_layer,bench_cycles_per_pixel,8
bkr_layer,cell_area_um2,3460.1
bkr_layer,core_area_um2,26571.5
bkr_layer,die_area_um2,27310.1
bkr_layer,excepted_endpoints,16
bkr_layer,exceptions,8
bkr_layer,hold_slack_ns,0.009052
bkr_layer,period_ns,0.84175
bkr_layer,power_mw,80.4889
bkr_layer,setup_slack_ns,0.056752
bkr_layer,synth_cells,20228
bkr_layer,timed_endpoints,26949
bkr_layer,wire_length_um,353813
bkr_top,bench_cycles_per_pixel,8
bkr_top,cell_area_um2,5191.73
bkr_top,core_area_um2,135008
bkr_top,die_area_um2,135008
bkr_top,excepted_endpoints,676
bkr_top,exceptions,21
bkr_top,hold_slack_ns,0.005527
bkr_top,max_delays_ns,14.8417
bkr_top,period_ns,0.84175
bkr_top,power_mw,362.084
bkr_top,setup_slack_ns,0.020003
bkr_top,synth_cells,26089
bkr_top,timed_endpoints,47965
bkr_top,wire_length_um,380674
bkr_top_eco,bench_cycles_per_pixel,8
bkr_top_eco,cell_area_um2,5191.73
bkr_top_eco,core_area_um2,135008
bkr_top_eco,die_area_um2,135008
bkr_top_eco,excepted_endpoints,676
bkr_top_eco,exceptions,21
bkr_top_eco,hold_slack_ns,0.005525
bkr_top_eco,max_delays_ns,14.8417
bkr_top_eco,period_ns,0.84175
bkr_top_eco,power_mw,362.064
bkr_top_eco,setup_slack_ns,0.01869
bkr_top_eco,synth_cells,25678
bkr_top_eco,timed_endpoints,48004
bkr_top_eco,wire_length_um,383827
