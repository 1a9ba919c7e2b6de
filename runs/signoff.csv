name,figure,value
tcc,bench_lanes,4
tcc,bench_region_cycles,3052
tcc,cell_area_um2,15633.6
tcc,core_area_um2,39042.7
tcc,die_area_um2,39951.4
tcc,excepted_endpoints,312
tcc,exceptions,11
tcc,hold_slack_ns,0.00876
tcc,max_delays_ns,10.889
tcc,period_ns,0.889
tcc,power_mw,100.315
tcc,region_cycles_at_8_lanes,1526
tcc,setup_slack_ns,0.020901
tcc,synth_cells,66573
tcc,timed_endpoints,135450
tcc,wire_length_um,627824
