name,figure,value
fcib_tx,bench_clkf_cycles_per_frame,66
fcib_tx,bench_credit_to_beat_cycles,3
fcib_tx,bench_cycles,5092
fcib_tx,cell_area_um2,9994.25
fcib_tx,cell_power_mw,21.9779
fcib_tx,core_area_um2,57733.2
fcib_tx,die_area_um2,59828.3
fcib_tx,excepted_endpoints,346
fcib_tx,exceptions,12
fcib_tx,hold_slack_ns,0.005966
fcib_tx,max_delays_ns,16.5882
fcib_tx,period_ns,0.941176
fcib_tx,power_mw,138.506
fcib_tx,setup_slack_ns,0.068608
fcib_tx,synth_cells,47462
fcib_tx,timed_endpoints,66796
fcib_tx,wire_length_um,680047
fcib_tx_eco1,bench_clkf_cycles_per_frame,66
fcib_tx_eco1,bench_credit_to_beat_cycles,3
fcib_tx_eco1,bench_cycles,5092
fcib_tx_eco1,cell_area_um2,9994.25
fcib_tx_eco1,cell_power_mw,21.9794
fcib_tx_eco1,core_area_um2,57733.2
fcib_tx_eco1,die_area_um2,59828.3
fcib_tx_eco1,excepted_endpoints,348
fcib_tx_eco1,exceptions,12
fcib_tx_eco1,hold_slack_ns,0.005829
fcib_tx_eco1,max_delays_ns,16.5882
fcib_tx_eco1,period_ns,0.941176
fcib_tx_eco1,power_mw,138.507
fcib_tx_eco1,setup_slack_ns,0.06865
fcib_tx_eco1,synth_cells,47326
fcib_tx_eco1,timed_endpoints,66806
fcib_tx_eco1,wire_length_um,681367
fcib_tx_fast,bench_clkf_cycles_per_frame,66
fcib_tx_fast,bench_credit_to_beat_cycles,3
fcib_tx_fast,bench_cycles,5141
fcib_tx_fast,cell_area_um2,9547.12
fcib_tx_fast,cell_power_mw,24.5805
fcib_tx_fast,core_area_um2,57733.2
fcib_tx_fast,die_area_um2,59828.3
fcib_tx_fast,excepted_endpoints,348
fcib_tx_fast,exceptions,12
fcib_tx_fast,hold_slack_ns,0.004053
fcib_tx_fast,max_delays_ns,15.9893
fcib_tx_fast,period_ns,0.855615
fcib_tx_fast,power_mw,152.386
fcib_tx_fast,setup_slack_ns,0.055002
fcib_tx_fast,synth_cells,47327
fcib_tx_fast,timed_endpoints,66808
fcib_tx_fast,wire_length_um,715605
fcib_tx_revb,bench_clkf_cycles_per_frame,66
fcib_tx_revb,bench_credit_to_beat_cycles,3
fcib_tx_revb,bench_cycles,5092
fcib_tx_revb,cell_area_um2,9384.64
fcib_tx_revb,cell_power_mw,22.094
fcib_tx_revb,core_area_um2,57733.2
fcib_tx_revb,die_area_um2,59828.3
fcib_tx_revb,excepted_endpoints,412
fcib_tx_revb,exceptions,12
fcib_tx_revb,hold_slack_ns,0.006228
fcib_tx_revb,max_delays_ns,16.5882
fcib_tx_revb,period_ns,0.941176
fcib_tx_revb,power_mw,138.591
fcib_tx_revb,setup_slack_ns,0.117611
fcib_tx_revb,synth_cells,47338
fcib_tx_revb,timed_endpoints,66840
fcib_tx_revb,wire_length_um,706231
fcib_tx_wide,bench_clkf_cycles_per_frame,66
fcib_tx_wide,bench_credit_to_beat_cycles,3
fcib_tx_wide,bench_cycles,5092
fcib_tx_wide,cell_area_um2,9519.52
fcib_tx_wide,cell_power_mw,22.0998
fcib_tx_wide,core_area_um2,57733.2
fcib_tx_wide,die_area_um2,59828.3
fcib_tx_wide,excepted_endpoints,348
fcib_tx_wide,exceptions,12
fcib_tx_wide,hold_slack_ns,0.007184
fcib_tx_wide,max_delays_ns,16.5882
fcib_tx_wide,period_ns,0.941176
fcib_tx_wide,power_mw,93.9708
fcib_tx_wide,setup_slack_ns,0.105225
fcib_tx_wide,synth_cells,47546
fcib_tx_wide,timed_endpoints,66088
fcib_tx_wide,wire_length_um,754279
