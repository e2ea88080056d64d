name,figure,value
gavia_ccm,bench_tile_cycles,1277
gavia_ccm,bench_tile_cycles_alt3row,1286
gavia_ccm,bench_tile_cycles_rot0,1280
gavia_ccm,bench_tile_cycles_rot15,1280
gavia_ccm,bench_tile_cycles_rot20,1356
gavia_ccm,bench_tile_cycles_rot30,1280
gavia_ccm,bench_warp_cycles,1364
gavia_ccm,cell_area_um2,13188.1
gavia_ccm,core_area_um2,37179.6
gavia_ccm,die_area_um2,38034.5
gavia_ccm,excepted_endpoints,3686
gavia_ccm,exceptions,14
gavia_ccm,hold_slack_ns,0.00637
gavia_ccm,max_delays_ns,15.941
gavia_ccm,period_ns,0.941
gavia_ccm,power_mw,84.0828
gavia_ccm,setup_slack_ns,0.010303
gavia_ccm,synth_cells,87872
gavia_ccm,timed_endpoints,59688
gavia_ccm,wire_length_um,496111
gavia_ccm-eco_low_coverage,bench_tile_cycles,1277
gavia_ccm-eco_low_coverage,bench_tile_cycles_alt3row,1286
gavia_ccm-eco_low_coverage,bench_tile_cycles_rot0,1280
gavia_ccm-eco_low_coverage,bench_tile_cycles_rot15,1280
gavia_ccm-eco_low_coverage,bench_tile_cycles_rot20,1356
gavia_ccm-eco_low_coverage,bench_tile_cycles_rot30,1280
gavia_ccm-eco_low_coverage,bench_warp_cycles,1364
gavia_ccm-eco_low_coverage,cell_area_um2,13190.8
gavia_ccm-eco_low_coverage,core_area_um2,37179.6
gavia_ccm-eco_low_coverage,die_area_um2,38034.5
gavia_ccm-eco_low_coverage,excepted_endpoints,3686
gavia_ccm-eco_low_coverage,exceptions,14
gavia_ccm-eco_low_coverage,hold_slack_ns,0.001676
gavia_ccm-eco_low_coverage,max_delays_ns,15.941
gavia_ccm-eco_low_coverage,period_ns,0.941
gavia_ccm-eco_low_coverage,power_mw,84.0061
gavia_ccm-eco_low_coverage,setup_slack_ns,0.011372
gavia_ccm-eco_low_coverage,synth_cells,88420
gavia_ccm-eco_low_coverage,timed_endpoints,59668
gavia_ccm-eco_low_coverage,wire_length_um,491812
