name,figure,value
bayamo_tbp,bench_cycles,14295
bayamo_tbp,bench_psdu_beats_per_kcycle,1000
bayamo_tbp,bench_trigger_to_psdu_cycles,12
bayamo_tbp,cell_area_um2,13083.2
bayamo_tbp,core_area_um2,34357.5
bayamo_tbp,die_area_um2,36011
bayamo_tbp,excepted_endpoints,0
bayamo_tbp,exceptions,2
bayamo_tbp,hold_slack_ns,0.008583
bayamo_tbp,period_ns,0.909
bayamo_tbp,power_mw,73.8926
bayamo_tbp,setup_slack_ns,0.018686
bayamo_tbp,synth_cells,76848
bayamo_tbp,timed_endpoints,69066
bayamo_tbp,wire_length_um,853932
bayamo_tbp_compact,bench_cycles,14295
bayamo_tbp_compact,bench_psdu_beats_per_kcycle,1000
bayamo_tbp_compact,bench_trigger_to_psdu_cycles,12
bayamo_tbp_compact,cell_area_um2,13105.6
bayamo_tbp_compact,core_area_um2,30423.4
bayamo_tbp_compact,die_area_um2,31979.9
bayamo_tbp_compact,excepted_endpoints,0
bayamo_tbp_compact,exceptions,2
bayamo_tbp_compact,hold_slack_ns,0.009746
bayamo_tbp_compact,period_ns,0.909
bayamo_tbp_compact,power_mw,73.5279
bayamo_tbp_compact,setup_slack_ns,0.013997
bayamo_tbp_compact,synth_cells,76848
bayamo_tbp_compact,timed_endpoints,69066
bayamo_tbp_compact,wire_length_um,774355
bayamo_tbp_eco,bench_cycles,14295
bayamo_tbp_eco,bench_psdu_beats_per_kcycle,1000
bayamo_tbp_eco,bench_trigger_to_psdu_cycles,12
bayamo_tbp_eco,cell_area_um2,13090.5
bayamo_tbp_eco,changed_cells,872
bayamo_tbp_eco,core_area_um2,34357.5
bayamo_tbp_eco,die_area_um2,36011
bayamo_tbp_eco,excepted_endpoints,0
bayamo_tbp_eco,exceptions,2
bayamo_tbp_eco,hold_slack_ns,0.007734
bayamo_tbp_eco,period_ns,0.909
bayamo_tbp_eco,power_mw,73.9036
bayamo_tbp_eco,setup_slack_ns,0.006064
bayamo_tbp_eco,synth_cells,76848
bayamo_tbp_eco,timed_endpoints,69066
bayamo_tbp_eco,wire_length_um,855173
bayamo_tbp_fast,bench_cycles,14295
bayamo_tbp_fast,bench_psdu_beats_per_kcycle,1000
bayamo_tbp_fast,bench_trigger_to_psdu_cycles,12
bayamo_tbp_fast,cell_area_um2,13105.7
bayamo_tbp_fast,core_area_um2,34357.5
bayamo_tbp_fast,die_area_um2,36011
bayamo_tbp_fast,excepted_endpoints,0
bayamo_tbp_fast,exceptions,2
bayamo_tbp_fast,hold_slack_ns,0.008404
bayamo_tbp_fast,period_ns,0.833
bayamo_tbp_fast,power_mw,76.1919
bayamo_tbp_fast,setup_slack_ns,0.012446
bayamo_tbp_fast,synth_cells,77702
bayamo_tbp_fast,timed_endpoints,69066
bayamo_tbp_fast,wire_length_um,823949
