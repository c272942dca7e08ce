name,figure,value
lme,bench_block_cycles,1536
lme,bench_iteration_cycles,1008
lme,cell_area_um2,11010
lme,core_area_um2,29655
lme,die_area_um2,30450
lme,excepted_endpoints,348
lme,exceptions,22
lme,hold_slack_ns,0.012421
lme,max_delays_ns,5.869
lme,period_ns,0.869
lme,power_mw,172.36
lme,setup_slack_ns,0.035624
lme,synth_cells,57909
lme,timed_endpoints,60172
lme,wire_length_um,446430
