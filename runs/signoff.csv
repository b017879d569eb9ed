name,figure,value
beamformer,beam_latency_spread,0
beamformer,bench_beam_latency_cycles,11
beamformer,bench_corr_cycles,2143
beamformer,bench_drops_full,3
beamformer,bench_mbist_cycles,20490
beamformer,bench_slot_candidates,48
beamformer,bench_solve_step_cycles,4
beamformer,cell_area_um2,1.60243e+06
beamformer,core_area_um2,5.20554e+06
beamformer,die_area_um2,5.31168e+06
beamformer,die_aspect,1.98277
beamformer,excepted_endpoints,578
beamformer,exceptions,12
beamformer,hold_slack_ns,0.027388
beamformer,max_delays_ns,9.708
beamformer,period_ns,9.708
beamformer,power_mw,36.1397
beamformer,setup_slack_ns,0.988535
beamformer,synth_cells,83721
beamformer,timed_endpoints,52724
beamformer,wire_length_um,5.54537e+06
