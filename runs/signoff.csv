name,figure,value
void_engine,bench_cycles,100336
void_engine,bench_lanes,4
void_engine,bench_slice_cycles,8220
void_engine,cell_area_um2,2.97228e+06
void_engine,core_area_um2,7.82064e+06
void_engine,die_area_um2,8.06043e+06
void_engine,excepted_endpoints,206
void_engine,exceptions,14
void_engine,hold_slack_ns,0.025804
void_engine,max_delays_ns,68
void_engine,period_ns,8
void_engine,power_mw,110
void_engine,setup_slack_ns,0.151225
void_engine,slice_interval_excess_cycles,-228
void_engine,synth_cells,141203
void_engine,timed_endpoints,97442
void_engine,wire_length_um,1.38172e+07
