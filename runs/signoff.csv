name,figure,value
lanus_eq,bench_symbol_cycles,320
lanus_eq,bench_tap_update_cycles,340
lanus_eq,cell_area_um2,785861
lanus_eq,core_area_um2,5.64106e+06
lanus_eq,die_area_um2,5.79313e+06
lanus_eq,excepted_endpoints,7328
lanus_eq,exceptions,10
lanus_eq,hold_slack_ns,0.027412
lanus_eq,max_delays_ns,10
lanus_eq,period_ns,13.0208
lanus_eq,power_mw,86.1976
lanus_eq,setup_slack_ns,0.21442
lanus_eq,synth_cells,57784
lanus_eq,timed_endpoints,44546
lanus_eq,wire_length_um,3.48131e+06
lanus_eq-eco,bench_symbol_cycles,320
lanus_eq-eco,bench_tap_update_cycles,340
lanus_eq-eco,cell_area_um2,782005
lanus_eq-eco,core_area_um2,5.64106e+06
lanus_eq-eco,die_area_um2,5.79313e+06
lanus_eq-eco,excepted_endpoints,7338
lanus_eq-eco,exceptions,10
lanus_eq-eco,hold_slack_ns,0.057078
lanus_eq-eco,max_delays_ns,10
lanus_eq-eco,period_ns,13.0208
lanus_eq-eco,power_mw,88.1773
lanus_eq-eco,setup_slack_ns,0.007159
lanus_eq-eco,synth_cells,57784
lanus_eq-eco,timed_endpoints,44551
lanus_eq-eco,wire_length_um,3.48569e+06
