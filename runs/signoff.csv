name,figure,value
fpr_engine,bench_row_cycles,524
fpr_engine,bench_settle_ext_cycles,10
fpr_engine,cell_area_um2,564694
fpr_engine,core_area_um2,2.92185e+06
fpr_engine,die_area_um2,2.99799e+06
fpr_engine,excepted_endpoints,1224
fpr_engine,exceptions,8
fpr_engine,hold_slack_ns,0.055392
fpr_engine,max_delays_ns,66.04
fpr_engine,period_ns,8.68
fpr_engine,power_mw,19.3947
fpr_engine,setup_slack_ns,0.14928
fpr_engine,synth_cells,28560
fpr_engine,timed_endpoints,15510
fpr_engine,wire_length_um,2.09734e+06
fpr_engine_area,bench_row_cycles,524
fpr_engine_area,bench_settle_ext_cycles,10
fpr_engine_area,cell_area_um2,543184
fpr_engine_area,core_area_um2,2.92185e+06
fpr_engine_area,die_area_um2,2.99799e+06
fpr_engine_area,excepted_endpoints,1224
fpr_engine_area,exceptions,8
fpr_engine_area,hold_slack_ns,0.019756
fpr_engine_area,max_delays_ns,66.04
fpr_engine_area,period_ns,8.68
fpr_engine_area,power_mw,19.8047
fpr_engine_area,setup_slack_ns,0.285109
fpr_engine_area,synth_cells,28560
fpr_engine_area,timed_endpoints,15510
fpr_engine_area,wire_length_um,2.05788e+06
fpr_engine_clock,bench_row_cycles,524
fpr_engine_clock,bench_settle_ext_cycles,10
fpr_engine_clock,cell_area_um2,516620
fpr_engine_clock,core_area_um2,2.92185e+06
fpr_engine_clock,die_area_um2,2.99799e+06
fpr_engine_clock,excepted_endpoints,1224
fpr_engine_clock,exceptions,8
fpr_engine_clock,hold_slack_ns,0.063214
fpr_engine_clock,max_delays_ns,66.04
fpr_engine_clock,period_ns,8.68
fpr_engine_clock,power_mw,15.5234
fpr_engine_clock,setup_slack_ns,0.615742
fpr_engine_clock,synth_cells,28560
fpr_engine_clock,timed_endpoints,15510
fpr_engine_clock,wire_length_um,2.04626e+06
fpr_engine_eco,bench_row_cycles,524
fpr_engine_eco,bench_settle_ext_cycles,10
fpr_engine_eco,cell_area_um2,581972
fpr_engine_eco,core_area_um2,2.92185e+06
fpr_engine_eco,die_area_um2,2.99799e+06
fpr_engine_eco,excepted_endpoints,1224
fpr_engine_eco,exceptions,8
fpr_engine_eco,hold_slack_ns,0.023074
fpr_engine_eco,max_delays_ns,66.04
fpr_engine_eco,period_ns,8.68
fpr_engine_eco,power_mw,19.8312
fpr_engine_eco,setup_slack_ns,0.208498
fpr_engine_eco,synth_cells,28560
fpr_engine_eco,timed_endpoints,15510
fpr_engine_eco,wire_length_um,2.10603e+06
fpr_engine_metal,bench_row_cycles,524
fpr_engine_metal,bench_settle_ext_cycles,10
fpr_engine_metal,cell_area_um2,525071
fpr_engine_metal,core_area_um2,2.92185e+06
fpr_engine_metal,die_area_um2,2.99799e+06
fpr_engine_metal,excepted_endpoints,1452
fpr_engine_metal,exceptions,8
fpr_engine_metal,hold_slack_ns,0.054908
fpr_engine_metal,max_delays_ns,66.04
fpr_engine_metal,period_ns,8.68
fpr_engine_metal,power_mw,15.1922
fpr_engine_metal,setup_slack_ns,0.579476
fpr_engine_metal,synth_cells,28524
fpr_engine_metal,timed_endpoints,15532
fpr_engine_metal,wire_length_um,2.00931e+06
fpr_engine_spare,bench_row_cycles,524
fpr_engine_spare,bench_settle_ext_cycles,10
fpr_engine_spare,cell_area_um2,525071
fpr_engine_spare,core_area_um2,2.92185e+06
fpr_engine_spare,die_area_um2,2.99799e+06
fpr_engine_spare,excepted_endpoints,1440
fpr_engine_spare,exceptions,8
fpr_engine_spare,hold_slack_ns,0.061568
fpr_engine_spare,max_delays_ns,66.04
fpr_engine_spare,period_ns,8.68
fpr_engine_spare,power_mw,15.1674
fpr_engine_spare,setup_slack_ns,0.57908
fpr_engine_spare,synth_cells,28467
fpr_engine_spare,timed_endpoints,15502
fpr_engine_spare,wire_length_um,2.00304e+06
