name,figure,value
bwv,bench_checked_res_per_us,1474.4
bwv,bench_window_end_ns,83961.4
bwv,bench_window_start_ns,12862.3
bwv,cell_area_um2,18233.5
bwv,core_area_um2,78120.8
bwv,die_area_um2,80705.5
bwv,excepted_endpoints,39440
bwv,exceptions,36
bwv,hold_slack_ns,-0.123364
bwv,max_delays_ns,1.3
bwv,period_ns,0.813802
bwv,power_mw,162.843
bwv,setup_slack_ns,0.009084
bwv,synth_cells,115451
bwv,timed_endpoints,102124
bwv,wire_length_um,1.11367e+06
