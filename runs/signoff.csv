name,figure,value
lme,bench_block_cycles,1536
lme,bench_iteration_cycles,1008
lme,cell_area_um2,10491.8
lme,core_area_um2,29655.3
lme,die_area_um2,30450.2
lme,excepted_endpoints,348
lme,exceptions,22
lme,hold_slack_ns,0.014301
lme,max_delays_ns,5.869
lme,period_ns,0.869
lme,power_mw,171.753
lme,setup_slack_ns,0.034268
lme,synth_cells,57909
lme,timed_endpoints,60174
lme,wire_length_um,444637
