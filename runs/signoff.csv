name,figure,value
void_engine,bench_cycles,100638
void_engine,bench_lanes,4
void_engine,bench_slice_cycles,8241
void_engine,cell_area_um2,3.66952e+06
void_engine,core_area_um2,1.02062e+07
void_engine,die_area_um2,1.04798e+07
void_engine,excepted_endpoints,210
void_engine,exceptions,14
void_engine,hold_slack_ns,0.005989
void_engine,max_delays_ns,68
void_engine,period_ns,8
void_engine,power_mw,126.08
void_engine,setup_slack_ns,-0.29002
void_engine,slice_interval_excess_cycles,-207
void_engine,synth_cells,177545
void_engine,timed_endpoints,122423
void_engine,wire_length_um,1.84623e+07
