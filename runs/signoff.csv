name,figure,value
bayamo_tbp,bench_cycles,14295
bayamo_tbp,bench_psdu_beats_per_kcycle,1000
bayamo_tbp,bench_trigger_to_psdu_cycles,12
bayamo_tbp,cell_area_um2,12991.7
bayamo_tbp,core_area_um2,34357.5
bayamo_tbp,die_area_um2,36011
bayamo_tbp,excepted_endpoints,0
bayamo_tbp,exceptions,2
bayamo_tbp,hold_slack_ns,0.009707
bayamo_tbp,period_ns,0.909
bayamo_tbp,power_mw,74.1346
bayamo_tbp,setup_slack_ns,0.019248
bayamo_tbp,synth_cells,76241
bayamo_tbp,timed_endpoints,68850
bayamo_tbp,wire_length_um,825894
bayamo_tbp_compact,bench_cycles,14295
bayamo_tbp_compact,bench_psdu_beats_per_kcycle,1000
bayamo_tbp_compact,bench_trigger_to_psdu_cycles,12
bayamo_tbp_compact,cell_area_um2,12981.4
bayamo_tbp_compact,core_area_um2,30423.4
bayamo_tbp_compact,die_area_um2,31979.9
bayamo_tbp_compact,excepted_endpoints,0
bayamo_tbp_compact,exceptions,2
bayamo_tbp_compact,hold_slack_ns,0.008775
bayamo_tbp_compact,period_ns,0.909
bayamo_tbp_compact,power_mw,73.2534
bayamo_tbp_compact,setup_slack_ns,0.031693
bayamo_tbp_compact,synth_cells,76241
bayamo_tbp_compact,timed_endpoints,68850
bayamo_tbp_compact,wire_length_um,748126
bayamo_tbp_eco,bench_cycles,14295
bayamo_tbp_eco,bench_psdu_beats_per_kcycle,1000
bayamo_tbp_eco,bench_trigger_to_psdu_cycles,12
bayamo_tbp_eco,cell_area_um2,12998.8
bayamo_tbp_eco,changed_cells,918
bayamo_tbp_eco,core_area_um2,34357.5
bayamo_tbp_eco,die_area_um2,36011
bayamo_tbp_eco,excepted_endpoints,0
bayamo_tbp_eco,exceptions,2
bayamo_tbp_eco,hold_slack_ns,0.006195
bayamo_tbp_eco,period_ns,0.909
bayamo_tbp_eco,power_mw,74.1474
bayamo_tbp_eco,setup_slack_ns,0.006521
bayamo_tbp_eco,synth_cells,76241
bayamo_tbp_eco,timed_endpoints,68850
bayamo_tbp_eco,wire_length_um,826499
bayamo_tbp_fast,bench_cycles,14295
bayamo_tbp_fast,bench_psdu_beats_per_kcycle,1000
bayamo_tbp_fast,bench_trigger_to_psdu_cycles,12
bayamo_tbp_fast,cell_area_um2,13071.4
bayamo_tbp_fast,core_area_um2,34357.5
bayamo_tbp_fast,die_area_um2,36011
bayamo_tbp_fast,excepted_endpoints,0
bayamo_tbp_fast,exceptions,2
bayamo_tbp_fast,hold_slack_ns,0.009255
bayamo_tbp_fast,period_ns,0.833
bayamo_tbp_fast,power_mw,75.8995
bayamo_tbp_fast,setup_slack_ns,0.010786
bayamo_tbp_fast,synth_cells,77338
bayamo_tbp_fast,timed_endpoints,68850
bayamo_tbp_fast,wire_length_um,809183
