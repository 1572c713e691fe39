name,figure,value
fcib_tx,bench_clkf_cycles_per_frame,66
fcib_tx,bench_credit_to_beat_cycles,3
fcib_tx,bench_cycles,5092
fcib_tx,cell_area_um2,11258.7
fcib_tx,core_area_um2,60695.4
fcib_tx,die_area_um2,62842.7
fcib_tx,excepted_endpoints,346
fcib_tx,exceptions,12
fcib_tx,hold_slack_ns,0.008279
fcib_tx,max_delays_ns,16.5882
fcib_tx,period_ns,0.941176
fcib_tx,power_mw,148.99
fcib_tx,setup_slack_ns,0.080421
fcib_tx,synth_cells,60301
fcib_tx,timed_endpoints,65946
fcib_tx,wire_length_um,748904
