name,figure,value
lme,bench_block_cycles,1536
lme,bench_iteration_cycles,1008
lme,cell_area_um2,10096.7
lme,core_area_um2,29131.6
lme,die_area_um2,29919.5
lme,excepted_endpoints,348
lme,exceptions,22
lme,hold_slack_ns,0.012297
lme,max_delays_ns,5.8
lme,period_ns,0.8
lme,power_mw,182.516
lme,setup_slack_ns,0.037648
lme,synth_cells,51069
lme,timed_endpoints,60570
lme,wire_length_um,417875
