name,figure,value
beamformer,beam_latency_spread,0
beamformer,bench_beam_latency_cycles,11
beamformer,bench_corr_cycles,2143
beamformer,bench_drops_full,3
beamformer,bench_mbist_cycles,20490
beamformer,bench_slot_candidates,48
beamformer,bench_solve_step_cycles,4
beamformer,cell_area_um2,1.51547e+06
beamformer,core_area_um2,5.08409e+06
beamformer,die_area_um2,5.189e+06
beamformer,die_aspect,1.9825
beamformer,excepted_endpoints,578
beamformer,exceptions,12
beamformer,hold_slack_ns,0.051927
beamformer,max_delays_ns,9.708
beamformer,period_ns,9.708
beamformer,power_mw,35.7326
beamformer,setup_slack_ns,0.370629
beamformer,synth_cells,82556
beamformer,timed_endpoints,49350
beamformer,wire_length_um,5.29078e+06
beamformer_eco,beam_latency_spread,0
beamformer_eco,bench_beam_latency_cycles,11
beamformer_eco,bench_corr_cycles,2143
beamformer_eco,bench_drops_full,3
beamformer_eco,bench_mbist_cycles,20490
beamformer_eco,bench_slot_candidates,48
beamformer_eco,bench_solve_step_cycles,4
beamformer_eco,cell_area_um2,1.51547e+06
beamformer_eco,core_area_um2,5.08409e+06
beamformer_eco,die_area_um2,5.189e+06
beamformer_eco,die_aspect,1.9825
beamformer_eco,excepted_endpoints,576
beamformer_eco,exceptions,12
beamformer_eco,hold_slack_ns,0.051932
beamformer_eco,max_delays_ns,9.708
beamformer_eco,period_ns,9.708
beamformer_eco,power_mw,35.7396
beamformer_eco,setup_slack_ns,0.370647
beamformer_eco,synth_cells,83135
beamformer_eco,timed_endpoints,49354
beamformer_eco,wire_length_um,5.29563e+06
