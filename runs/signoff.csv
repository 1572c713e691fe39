name,figure,value
fcib_tx,bench_clkf_cycles_per_frame,66
fcib_tx,bench_credit_to_beat_cycles,3
fcib_tx,bench_cycles,5092
fcib_tx,cell_area_um2,9692.92
fcib_tx,cell_power_mw,22.3479
fcib_tx,core_area_um2,57733.2
fcib_tx,die_area_um2,59828.3
fcib_tx,excepted_endpoints,346
fcib_tx,exceptions,12
fcib_tx,hold_slack_ns,0.004068
fcib_tx,max_delays_ns,16.5882
fcib_tx,period_ns,0.941176
fcib_tx,power_mw,138.878
fcib_tx,setup_slack_ns,0.038347
fcib_tx,synth_cells,47339
fcib_tx,timed_endpoints,66804
fcib_tx,wire_length_um,678449
fcib_tx_eco1,bench_clkf_cycles_per_frame,66
fcib_tx_eco1,bench_credit_to_beat_cycles,3
fcib_tx_eco1,bench_cycles,5092
fcib_tx_eco1,cell_area_um2,9948.55
fcib_tx_eco1,cell_power_mw,22.0412
fcib_tx_eco1,core_area_um2,57733.2
fcib_tx_eco1,die_area_um2,59828.3
fcib_tx_eco1,excepted_endpoints,348
fcib_tx_eco1,exceptions,12
fcib_tx_eco1,hold_slack_ns,0.002587
fcib_tx_eco1,max_delays_ns,16.5882
fcib_tx_eco1,period_ns,0.941176
fcib_tx_eco1,power_mw,138.535
fcib_tx_eco1,setup_slack_ns,0.046712
fcib_tx_eco1,synth_cells,47459
fcib_tx_eco1,timed_endpoints,66816
fcib_tx_eco1,wire_length_um,693505
fcib_tx_fast,bench_clkf_cycles_per_frame,66
fcib_tx_fast,bench_credit_to_beat_cycles,3
fcib_tx_fast,bench_cycles,5141
fcib_tx_fast,cell_area_um2,9524.2
fcib_tx_fast,cell_power_mw,24.6215
fcib_tx_fast,core_area_um2,57733.2
fcib_tx_fast,die_area_um2,59828.3
fcib_tx_fast,excepted_endpoints,348
fcib_tx_fast,exceptions,12
fcib_tx_fast,hold_slack_ns,0.006822
fcib_tx_fast,max_delays_ns,15.9893
fcib_tx_fast,period_ns,0.855615
fcib_tx_fast,power_mw,152.486
fcib_tx_fast,setup_slack_ns,0.035371
fcib_tx_fast,synth_cells,47230
fcib_tx_fast,timed_endpoints,66816
fcib_tx_fast,wire_length_um,696837
fcib_tx_revb,bench_clkf_cycles_per_frame,66
fcib_tx_revb,bench_credit_to_beat_cycles,3
fcib_tx_revb,bench_cycles,5092
fcib_tx_revb,cell_area_um2,9342.79
fcib_tx_revb,cell_power_mw,21.9256
fcib_tx_revb,core_area_um2,57733.2
fcib_tx_revb,die_area_um2,59828.3
fcib_tx_revb,excepted_endpoints,392
fcib_tx_revb,exceptions,12
fcib_tx_revb,hold_slack_ns,0.0017
fcib_tx_revb,max_delays_ns,16.5882
fcib_tx_revb,period_ns,0.941176
fcib_tx_revb,power_mw,138.412
fcib_tx_revb,setup_slack_ns,0.132269
fcib_tx_revb,synth_cells,47374
fcib_tx_revb,timed_endpoints,66848
fcib_tx_revb,wire_length_um,707715
fcib_tx_wide,bench_clkf_cycles_per_frame,66
fcib_tx_wide,bench_credit_to_beat_cycles,3
fcib_tx_wide,bench_cycles,5092
fcib_tx_wide,cell_area_um2,9514.82
fcib_tx_wide,cell_power_mw,21.7275
fcib_tx_wide,core_area_um2,57733.2
fcib_tx_wide,die_area_um2,59828.3
fcib_tx_wide,excepted_endpoints,348
fcib_tx_wide,exceptions,12
fcib_tx_wide,hold_slack_ns,0.00696
fcib_tx_wide,max_delays_ns,16.5882
fcib_tx_wide,period_ns,0.941176
fcib_tx_wide,power_mw,93.5961
fcib_tx_wide,setup_slack_ns,0.053279
fcib_tx_wide,synth_cells,47192
fcib_tx_wide,timed_endpoints,66096
fcib_tx_wide,wire_length_um,756915
