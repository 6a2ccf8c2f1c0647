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
mce_top,cell_area_um2,4716.6
mce_top,core_area_um2,99217.5
mce_top,die_area_um2,99502.4
mce_top,excepted_endpoints,188
mce_top,exceptions,16
mce_top,hold_slack_ns,0.014832
mce_top,max_delays_ns,0.6
mce_top,period_ns,0.8889
mce_top,power_mw,220.257
mce_top,setup_slack_ns,0.012625
mce_top,symbol_lane_cycles,27648
mce_top,synth_cells,28638
mce_top,timed_endpoints,27224
mce_top,wire_length_um,415746
mce_top_eco1,bench_cycles,115849
mce_top_eco1,bench_mac_lanes,2
mce_top_eco1,bench_symbol_cycles,13824
mce_top_eco1,cell_area_um2,4789.18
mce_top_eco1,core_area_um2,99217.5
mce_top_eco1,die_area_um2,99502.4
mce_top_eco1,excepted_endpoints,188
mce_top_eco1,exceptions,16
mce_top_eco1,hold_slack_ns,0.014032
mce_top_eco1,max_delays_ns,0.6
mce_top_eco1,period_ns,0.8889
mce_top_eco1,power_mw,220.376
mce_top_eco1,setup_slack_ns,0.012014
mce_top_eco1,symbol_lane_cycles,27648
mce_top_eco1,synth_cells,29486
mce_top_eco1,timed_endpoints,27480
mce_top_eco1,wire_length_um,421953
