name,figure,value
tcc,bench_lanes,8
tcc,bench_region_cycles,2286
tcc,cell_area_um2,14950.4
tcc,core_area_um2,39431.4
tcc,die_area_um2,40344
tcc,excepted_endpoints,312
tcc,exceptions,11
tcc,hold_slack_ns,0.005355
tcc,max_delays_ns,10.889
tcc,period_ns,0.889
tcc,power_mw,102.247
tcc,region_cycles_at_8_lanes,2286
tcc,setup_slack_ns,0.002906
tcc,synth_cells,68745
tcc,timed_endpoints,137022
tcc,wire_length_um,622443
