name,figure,value
mce_site,bench_cycles,115849
mce_site,bench_mac_lanes,2
mce_site,bench_symbol_cycles,13824
mce_site,cell_area_um2,5659.56
mce_site,core_area_um2,15968
mce_site,die_area_um2,16056.6
mce_site,excepted_endpoints,82
mce_site,exceptions,20
mce_site,hold_slack_ns,0.016754
mce_site,max_delays_ns,0.6
mce_site,period_ns,0.8889
mce_site,power_mw,39.4176
mce_site,setup_slack_ns,0.032445
mce_site,synth_cells,37611
mce_site,timed_endpoints,16890
mce_site,wire_length_um,201129
