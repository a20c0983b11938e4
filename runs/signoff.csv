name,figure,value
bkr_layer,bench_cycles_per_pixel,8
bkr_layer,cell_area_um2,3520.91
bkr_layer,core_area_um2,26571.5
bkr_layer,die_area_um2,27310.1
bkr_layer,excepted_endpoints,16
bkr_layer,exceptions,8
bkr_layer,hold_slack_ns,0.012037
bkr_layer,period_ns,0.84175
bkr_layer,power_mw,80.1611
bkr_layer,setup_slack_ns,0.082052
bkr_layer,synth_cells,20775
bkr_layer,timed_endpoints,26949
bkr_layer,wire_length_um,357087
bkr_layer_1250,bench_cycles_per_pixel,8
bkr_layer_1250,cell_area_um2,3520.91
bkr_layer_1250,core_area_um2,26571.5
bkr_layer_1250,die_area_um2,27310.1
bkr_layer_1250,excepted_endpoints,16
bkr_layer_1250,exceptions,8
bkr_layer_1250,hold_slack_ns,0.012037
bkr_layer_1250,period_ns,0.8
bkr_layer_1250,power_mw,84.3701
bkr_layer_1250,setup_slack_ns,0.040302
bkr_layer_1250,synth_cells,20775
bkr_layer_1250,timed_endpoints,26949
bkr_layer_1250,wire_length_um,357087
bkr_top,bench_cycles_per_pixel,8
bkr_top,cell_area_um2,5158.17
bkr_top,core_area_um2,135008
bkr_top,die_area_um2,135008
bkr_top,excepted_endpoints,706
bkr_top,exceptions,21
bkr_top,hold_slack_ns,0.005394
bkr_top,max_delays_ns,14.8417
bkr_top,period_ns,0.84175
bkr_top,power_mw,360.302
bkr_top,setup_slack_ns,0.076164
bkr_top,synth_cells,26095
bkr_top,timed_endpoints,48169
bkr_top,wire_length_um,376963
bkr_top_1250,bench_cycles_per_pixel,8
bkr_top_1250,cell_area_um2,5158.17
bkr_top_1250,core_area_um2,135008
bkr_top_1250,die_area_um2,135008
bkr_top_1250,excepted_endpoints,706
bkr_top_1250,exceptions,21
bkr_top_1250,hold_slack_ns,0.005394
bkr_top_1250,max_delays_ns,14.8
bkr_top_1250,period_ns,0.8
bkr_top_1250,power_mw,379.19
bkr_top_1250,setup_slack_ns,0.034414
bkr_top_1250,synth_cells,26095
bkr_top_1250,timed_endpoints,48169
bkr_top_1250,wire_length_um,376963
bkr_top_narrow,bench_cycles_per_pixel,8
bkr_top_narrow,cell_area_um2,5330.65
bkr_top_narrow,core_area_um2,134682
bkr_top_narrow,die_area_um2,134682
bkr_top_narrow,excepted_endpoints,706
bkr_top_narrow,exceptions,21
bkr_top_narrow,hold_slack_ns,0.008933
bkr_top_narrow,max_delays_ns,14.8417
bkr_top_narrow,period_ns,0.84175
bkr_top_narrow,power_mw,360.574
bkr_top_narrow,setup_slack_ns,0.050777
bkr_top_narrow,synth_cells,26095
bkr_top_narrow,timed_endpoints,48166
bkr_top_narrow,wire_length_um,455347
bkr_top_narrow_1250,bench_cycles_per_pixel,8
bkr_top_narrow_1250,cell_area_um2,5330.65
bkr_top_narrow_1250,core_area_um2,134682
bkr_top_narrow_1250,die_area_um2,134682
bkr_top_narrow_1250,excepted_endpoints,706
bkr_top_narrow_1250,exceptions,21
bkr_top_narrow_1250,hold_slack_ns,0.008933
bkr_top_narrow_1250,max_delays_ns,14.8
bkr_top_narrow_1250,period_ns,0.8
bkr_top_narrow_1250,power_mw,379.476
bkr_top_narrow_1250,setup_slack_ns,0.009027
bkr_top_narrow_1250,synth_cells,26095
bkr_top_narrow_1250,timed_endpoints,48166
bkr_top_narrow_1250,wire_length_um,455347
