name,figure,value
fcib_tx,bench_clkf_cycles_per_frame,66
fcib_tx,bench_credit_to_beat_cycles,3
fcib_tx,bench_cycles,5092
fcib_tx,cell_area_um2,9894.72
fcib_tx,cell_power_mw,22.4131
fcib_tx,core_area_um2,57733.2
fcib_tx,die_area_um2,59828.3
fcib_tx,excepted_endpoints,346
fcib_tx,exceptions,12
fcib_tx,hold_slack_ns,0.006147
fcib_tx,max_delays_ns,16.5882
fcib_tx,period_ns,0.941176
fcib_tx,power_mw,138.953
fcib_tx,setup_slack_ns,0.045519
fcib_tx,synth_cells,47462
fcib_tx,timed_endpoints,66796
fcib_tx,wire_length_um,681836
