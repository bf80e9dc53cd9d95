name,figure,value
corby_ra,bench_analyzers,11
corby_ra,bench_bist_cycles,2615
corby_ra,bench_region_cycles,762
corby_ra,cell_area_um2,8794.22
corby_ra,core_area_um2,33313.6
corby_ra,die_area_um2,34106.7
corby_ra,excepted_endpoints,428
corby_ra,exceptions,15
corby_ra,hold_slack_ns,0.005374
corby_ra,max_delays_ns,1.176
corby_ra,period_ns,1.176
corby_ra,power_mw,108.307
corby_ra,region_cycles_per_round,381
corby_ra,setup_slack_ns,0.141527
corby_ra,synth_cells,44076
corby_ra,timed_endpoints,122132
corby_ra,wire_length_um,415989
