name,figure,value
morph_stage,bench_cycles,11555
morph_stage,bench_row_cycles,64
morph_stage,cell_area_um2,12041.2
morph_stage,core_area_um2,47874.8
morph_stage,die_area_um2,48872.2
morph_stage,excepted_endpoints,140
morph_stage,exceptions,12
morph_stage,hold_slack_ns,-0.005784
morph_stage,max_delays_ns,0.888
morph_stage,period_ns,0.888
morph_stage,power_mw,106.176
morph_stage,setup_slack_ns,-0.008526
morph_stage,synth_cells,62070
morph_stage,timed_endpoints,79122
morph_stage,wire_length_um,721653
morph_top,bench_cycles,11555
morph_top,bench_row_cycles,64
morph_top,cell_area_um2,338.241
morph_top,core_area_um2,264841
morph_top,die_area_um2,268734
morph_top,excepted_endpoints,8
morph_top,exceptions,12
morph_top,hold_slack_ns,0.011282
morph_top,max_delays_ns,0.888
morph_top,period_ns,0.888
morph_top,power_mw,480.888
morph_top,setup_slack_ns,0.002625
morph_top,synth_cells,378
morph_top,timed_endpoints,1566
morph_top,wire_length_um,77495.3
morph_tophat,bench_cycles,11555
morph_tophat,bench_row_cycles,64
morph_tophat,cell_area_um2,1860.67
morph_tophat,core_area_um2,26557.8
morph_tophat,die_area_um2,27298.5
morph_tophat,excepted_endpoints,156
morph_tophat,exceptions,12
morph_tophat,hold_slack_ns,0.001817
morph_tophat,max_delays_ns,0.888
morph_tophat,period_ns,0.888
morph_tophat,power_mw,52.5389
morph_tophat,setup_slack_ns,0.002518
morph_tophat,synth_cells,10738
morph_tophat,timed_endpoints,10240
morph_tophat,wire_length_um,300619
