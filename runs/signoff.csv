name,figure,value
mce_site,bench_cycles,115849
mce_site,bench_mac_lanes,2
mce_site,bench_symbol_cycles,13824
mce_site,cell_area_um2,5388.24
mce_site,core_area_um2,15968
mce_site,die_area_um2,16056.6
mce_site,excepted_endpoints,82
mce_site,exceptions,20
mce_site,hold_slack_ns,0.010834
mce_site,max_delays_ns,0.6
mce_site,period_ns,0.8889
mce_site,power_mw,39.3959
mce_site,setup_slack_ns,0.028394
mce_site,synth_cells,37611
mce_site,timed_endpoints,16890
mce_site,wire_length_um,203419
mce_top,bench_cycles,115849
mce_top,bench_mac_lanes,2
mce_top,bench_symbol_cycles,13824
mce_top,cell_area_um2,4744.83
mce_top,core_area_um2,99217.5
mce_top,die_area_um2,99502.4
mce_top,excepted_endpoints,188
mce_top,exceptions,16
mce_top,hold_slack_ns,0.010087
mce_top,max_delays_ns,0.6
mce_top,period_ns,0.8889
mce_top,power_mw,220.241
mce_top,setup_slack_ns,0.007925
mce_top,symbol_lane_cycles,27648
mce_top,synth_cells,29111
mce_top,timed_endpoints,27456
mce_top,wire_length_um,417171
