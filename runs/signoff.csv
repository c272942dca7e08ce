name,figure,value
lme,bench_block_cycles,1536
lme,bench_iteration_cycles,1008
lme,cell_area_um2,10005.6
lme,core_area_um2,29131.6
lme,die_area_um2,29919.5
lme,excepted_endpoints,348
lme,exceptions,22
lme,hold_slack_ns,0.011744
lme,max_delays_ns,5.869
lme,period_ns,0.869
lme,power_mw,170.398
lme,setup_slack_ns,0.038646
lme,synth_cells,50351
lme,timed_endpoints,60384
lme,wire_length_um,422165
lme_eco,bench_block_cycles,1536
lme_eco,bench_iteration_cycles,1008
lme_eco,cell_area_um2,10005.6
lme_eco,core_area_um2,29131.6
lme_eco,die_area_um2,29919.5
lme_eco,excepted_endpoints,348
lme_eco,exceptions,22
lme_eco,hold_slack_ns,0.011744
lme_eco,max_delays_ns,5.869
lme_eco,period_ns,0.869
lme_eco,power_mw,170.398
lme_eco,setup_slack_ns,0.037391
lme_eco,synth_cells,50753
lme_eco,timed_endpoints,60386
lme_eco,wire_length_um,422213
