name,figure,value
dbf,bench_block_cycles,16
dbf,bench_switch_idle_cycles,1
dbf,cell_area_um2,903095
dbf,core_area_um2,5.7123e+06
dbf,die_area_um2,5.81675e+06
dbf,excepted_endpoints,2584
dbf,exceptions,8
dbf,hold_slack_ns,0.072144
dbf,max_delays_ns,12.5
dbf,period_ns,12.5
dbf,power_mw,123.842
dbf,setup_slack_ns,0.158931
dbf,synth_cells,83754
dbf,timed_endpoints,63846
dbf,wire_length_um,6.58185e+06
