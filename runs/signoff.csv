name,figure,value
bayamo_tbp,bench_cycles,14295
bayamo_tbp,bench_psdu_beats_per_kcycle,1000
bayamo_tbp,bench_trigger_to_psdu_cycles,12
bayamo_tbp,cell_area_um2,13043.6
bayamo_tbp,core_area_um2,34357.5
bayamo_tbp,die_area_um2,36011
bayamo_tbp,excepted_endpoints,0
bayamo_tbp,exceptions,2
bayamo_tbp,hold_slack_ns,0.008125
bayamo_tbp,period_ns,0.909
bayamo_tbp,power_mw,144.282
bayamo_tbp,setup_slack_ns,0.013171
bayamo_tbp,synth_cells,76707
bayamo_tbp,timed_endpoints,68802
bayamo_tbp,wire_length_um,825221
bayamo_tbp_compact,bench_cycles,14295
bayamo_tbp_compact,bench_psdu_beats_per_kcycle,1000
bayamo_tbp_compact,bench_trigger_to_psdu_cycles,12
bayamo_tbp_compact,cell_area_um2,12995.6
bayamo_tbp_compact,core_area_um2,30423.4
bayamo_tbp_compact,die_area_um2,31979.9
bayamo_tbp_compact,excepted_endpoints,0
bayamo_tbp_compact,exceptions,2
bayamo_tbp_compact,hold_slack_ns,0.009977
bayamo_tbp_compact,period_ns,0.909
bayamo_tbp_compact,power_mw,143.601
bayamo_tbp_compact,setup_slack_ns,0.036723
bayamo_tbp_compact,synth_cells,76707
bayamo_tbp_compact,timed_endpoints,68802
bayamo_tbp_compact,wire_length_um,769749
bayamo_tbp_eco,bench_cycles,14295
bayamo_tbp_eco,bench_psdu_beats_per_kcycle,1000
bayamo_tbp_eco,bench_trigger_to_psdu_cycles,12
bayamo_tbp_eco,cell_area_um2,13048.4
bayamo_tbp_eco,changed_cells,784
bayamo_tbp_eco,core_area_um2,34357.5
bayamo_tbp_eco,die_area_um2,36011
bayamo_tbp_eco,excepted_endpoints,0
bayamo_tbp_eco,exceptions,2
bayamo_tbp_eco,hold_slack_ns,0.006379
bayamo_tbp_eco,period_ns,0.909
bayamo_tbp_eco,power_mw,144.35
bayamo_tbp_eco,setup_slack_ns,0.011237
bayamo_tbp_eco,synth_cells,76707
bayamo_tbp_eco,timed_endpoints,68802
bayamo_tbp_eco,wire_length_um,830735
bayamo_tbp_fast,bench_cycles,14295
bayamo_tbp_fast,bench_psdu_beats_per_kcycle,1000
bayamo_tbp_fast,bench_trigger_to_psdu_cycles,12
bayamo_tbp_fast,cell_area_um2,13052.2
bayamo_tbp_fast,core_area_um2,34357.5
bayamo_tbp_fast,die_area_um2,36011
bayamo_tbp_fast,excepted_endpoints,0
bayamo_tbp_fast,exceptions,2
bayamo_tbp_fast,hold_slack_ns,0.008472
bayamo_tbp_fast,period_ns,0.833
bayamo_tbp_fast,power_mw,152.296
bayamo_tbp_fast,setup_slack_ns,0.006866
bayamo_tbp_fast,synth_cells,77676
bayamo_tbp_fast,timed_endpoints,68802
bayamo_tbp_fast,wire_length_um,803416
