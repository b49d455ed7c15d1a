name,figure,value
ndpsync,bench_drain_cycles,4055
ndpsync,bench_input_interval_cycles,4
ndpsync,bench_lanes,2
ndpsync,bench_pass_cycles,2000
ndpsync,cell_area_um2,14157.7
ndpsync,core_area_um2,104790
ndpsync,die_area_um2,107645
ndpsync,drain_excess_cycles,-41
ndpsync,excepted_endpoints,28
ndpsync,exceptions,10
ndpsync,hold_slack_ns,0.003886
ndpsync,max_delays_ns,7.127
ndpsync,pass_row_cycles,4000
ndpsync,period_ns,0.709
ndpsync,power_mw,116.862
ndpsync,setup_slack_ns,0.003125
ndpsync,synth_cells,88955
ndpsync,timed_endpoints,57192
ndpsync,wire_length_um,973941
