name,figure,value
qsmp,bench_out_mbps,4800
qsmp,bench_raw_mbps,8000
qsmp,cell_area_um2,6491.63
qsmp,core_area_um2,16459.7
qsmp,die_area_um2,17053.4
qsmp,excepted_endpoints,2158
qsmp,exceptions,12
qsmp,hold_slack_ns,0.021599
qsmp,max_delays_ns,1
qsmp,period_ns,1
qsmp,placed_cells_without_spares,50380
qsmp,power_mw,70.7824
qsmp,setup_slack_ns,0.132272
qsmp,spare_cells_pct,0.779896
qsmp,synth_cells,48178
qsmp,timed_endpoints,19442
qsmp,wire_length_um,233695
