name,figure,value
dbf,bench_block_cycles,16
dbf,bench_switch_idle_cycles,1
dbf,cell_area_um2,918060
dbf,core_area_um2,5.72661e+06
dbf,die_area_um2,5.83119e+06
dbf,excepted_endpoints,2630
dbf,exceptions,8
dbf,hold_slack_ns,0.050638
dbf,max_delays_ns,12.5
dbf,period_ns,12.5
dbf,power_mw,125.068
dbf,setup_slack_ns,0.14386
dbf,synth_cells,84388
dbf,timed_endpoints,63929
dbf,wire_length_um,6.5839e+06
dbf_eco,bench_block_cycles,16
dbf_eco,bench_switch_idle_cycles,1
dbf_eco,cell_area_um2,921576
dbf_eco,core_area_um2,5.72661e+06
dbf_eco,die_area_um2,5.83119e+06
dbf_eco,excepted_endpoints,2680
dbf_eco,exceptions,8
dbf_eco,hold_slack_ns,0.048462
dbf_eco,max_delays_ns,12.5
dbf_eco,period_ns,12.5
dbf_eco,power_mw,125.019
dbf_eco,setup_slack_ns,-1.32718
dbf_eco,synth_cells,84284
dbf_eco,timed_endpoints,64079
dbf_eco,wire_length_um,6.6279e+06
