name,figure,value
corby_ra,bench_analyzers,11
corby_ra,bench_bist_cycles,2615
corby_ra,bench_region_cycles,762
corby_ra,cell_area_um2,8880.68
corby_ra,core_area_um2,33313.6
corby_ra,die_area_um2,34106.7
corby_ra,excepted_endpoints,428
corby_ra,exceptions,15
corby_ra,hold_slack_ns,0.018105
corby_ra,max_delays_ns,1.176
corby_ra,period_ns,1.176
corby_ra,power_mw,108.388
corby_ra,region_cycles_per_round,381
corby_ra,setup_slack_ns,0.107817
corby_ra,synth_cells,44201
corby_ra,timed_endpoints,122132
corby_ra,wire_length_um,418692
corby_ra-eco,bench_analyzers,11
corby_ra-eco,bench_bist_cycles,2615
corby_ra-eco,bench_region_cycles,762
corby_ra-eco,cell_area_um2,8909.34
corby_ra-eco,core_area_um2,33313.6
corby_ra-eco,die_area_um2,34106.7
corby_ra-eco,excepted_endpoints,428
corby_ra-eco,exceptions,15
corby_ra-eco,hold_slack_ns,0.011423
corby_ra-eco,max_delays_ns,1.176
corby_ra-eco,period_ns,1.176
corby_ra-eco,power_mw,108.324
corby_ra-eco,region_cycles_per_round,381
corby_ra-eco,setup_slack_ns,0.107501
corby_ra-eco,synth_cells,44407
corby_ra-eco,timed_endpoints,122429
corby_ra-eco,wire_length_um,420660
corby_ra-rev2,bench_analyzers,11
corby_ra-rev2,bench_bist_cycles,2615
corby_ra-rev2,bench_region_cycles,762
corby_ra-rev2,cell_area_um2,9003.51
corby_ra-rev2,core_area_um2,33313.6
corby_ra-rev2,die_area_um2,34106.7
corby_ra-rev2,excepted_endpoints,434
corby_ra-rev2,exceptions,15
corby_ra-rev2,hold_slack_ns,0.0151
corby_ra-rev2,max_delays_ns,1.176
corby_ra-rev2,period_ns,1.176
corby_ra-rev2,power_mw,108.558
corby_ra-rev2,region_cycles_per_round,381
corby_ra-rev2,setup_slack_ns,0.085263
corby_ra-rev2,synth_cells,44506
corby_ra-rev2,timed_endpoints,122913
corby_ra-rev2,wire_length_um,424325
corby_ra-spares,bench_analyzers,11
corby_ra-spares,bench_bist_cycles,2615
corby_ra-spares,bench_region_cycles,762
corby_ra-spares,cell_area_um2,9003.51
corby_ra-spares,core_area_um2,33313.6
corby_ra-spares,die_area_um2,34106.7
corby_ra-spares,excepted_endpoints,428
corby_ra-spares,exceptions,15
corby_ra-spares,hold_slack_ns,0.015198
corby_ra-spares,max_delays_ns,1.176
corby_ra-spares,period_ns,1.176
corby_ra-spares,power_mw,108.578
corby_ra-spares,region_cycles_per_round,381
corby_ra-spares,setup_slack_ns,0.085276
corby_ra-spares,synth_cells,44439
corby_ra-spares,timed_endpoints,122909
corby_ra-spares,wire_length_um,423896
corby_ra_1ghz,bench_analyzers,11
corby_ra_1ghz,bench_bist_cycles,2625
corby_ra_1ghz,bench_region_cycles,762
corby_ra_1ghz,cell_area_um2,8872.35
corby_ra_1ghz,core_area_um2,33313.6
corby_ra_1ghz,die_area_um2,34106.7
corby_ra_1ghz,excepted_endpoints,428
corby_ra_1ghz,exceptions,15
corby_ra_1ghz,hold_slack_ns,0.010754
corby_ra_1ghz,max_delays_ns,1
corby_ra_1ghz,period_ns,1
corby_ra_1ghz,power_mw,127.069
corby_ra_1ghz,region_cycles_per_round,381
corby_ra_1ghz,setup_slack_ns,0.038992
corby_ra_1ghz,synth_cells,44592
corby_ra_1ghz,timed_endpoints,122429
corby_ra_1ghz,wire_length_um,420828
corby_ra_compact,bench_analyzers,11
corby_ra_compact,bench_bist_cycles,2615
corby_ra_compact,bench_region_cycles,762
corby_ra_compact,cell_area_um2,8819.11
corby_ra_compact,core_area_um2,28203.8
corby_ra_compact,die_area_um2,28934
corby_ra_compact,excepted_endpoints,434
corby_ra_compact,exceptions,16
corby_ra_compact,hold_slack_ns,0.016101
corby_ra_compact,max_delays_ns,1.176
corby_ra_compact,period_ns,1.176
corby_ra_compact,power_mw,107.686
corby_ra_compact,region_cycles_per_round,381
corby_ra_compact,setup_slack_ns,0.141056
corby_ra_compact,synth_cells,44506
corby_ra_compact,timed_endpoints,122798
corby_ra_compact,wire_length_um,427668
