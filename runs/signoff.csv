name,figure,value
bwv,bench_checked_res_per_us,1474.4
bwv,bench_window_end_ns,83961.4
bwv,bench_window_start_ns,12862.3
bwv,cell_area_um2,17717.1
bwv,core_area_um2,78120.8
bwv,die_area_um2,80705.5
bwv,excepted_endpoints,39496
bwv,exceptions,28
bwv,hold_slack_ns,0.005102
bwv,max_delays_ns,1.64
bwv,period_ns,0.813802
bwv,power_mw,166.232
bwv,setup_slack_ns,0.012053
bwv,synth_cells,115335
bwv,timed_endpoints,102244
bwv,wire_length_um,1.10701e+06
