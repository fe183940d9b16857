name,figure,value
parula_fgu,bench_latency_cycles,47
parula_fgu,bench_particle_interval_cycles,32
parula_fgu,cell_area_um2,7174.29
parula_fgu,core_area_um2,23705
parula_fgu,die_area_um2,24389
parula_fgu,die_aspect,1.50169
parula_fgu,excepted_endpoints,16
parula_fgu,exceptions,6
parula_fgu,hold_slack_ns,0.010064
parula_fgu,max_delays_ns,0.941
parula_fgu,period_ns,0.941176
parula_fgu,power_mw,70.2748
parula_fgu,setup_slack_ns,0.015434
parula_fgu,synth_cells,51966
parula_fgu,timed_endpoints,19332
parula_fgu,wire_length_um,324246
