name,figure,value
beamformer,beam_latency_spread,0
beamformer,bench_beam_latency_cycles,11
beamformer,bench_corr_cycles,2143
beamformer,bench_drops_full,3
beamformer,bench_slot_candidates,48
beamformer,bench_solve_step_cycles,4
beamformer,cell_area_um2,1.53568e+06
beamformer,core_area_um2,5.10458e+06
beamformer,die_area_um2,5.20968e+06
beamformer,die_aspect,1.98113
beamformer,excepted_endpoints,386
beamformer,exceptions,12
beamformer,hold_slack_ns,0.03617
beamformer,max_delays_ns,9.708
beamformer,period_ns,9.708
beamformer,power_mw,35.9754
beamformer,setup_slack_ns,0.471127
beamformer,synth_cells,82082
beamformer,timed_endpoints,50570
beamformer,wire_length_um,5.24361e+06
