name,figure,value
morph_tophat,bench_cycles,11555
morph_tophat,bench_row_cycles,64
morph_tophat,cell_area_um2,1844.84
morph_tophat,core_area_um2,26557.8
morph_tophat,die_area_um2,27298.5
morph_tophat,excepted_endpoints,156
morph_tophat,exceptions,12
morph_tophat,hold_slack_ns,-0.038472
morph_tophat,max_delays_ns,0.888
morph_tophat,period_ns,0.888
morph_tophat,power_mw,53.2844
morph_tophat,setup_slack_ns,-0.015165
morph_tophat,synth_cells,10696
morph_tophat,timed_endpoints,10224
morph_tophat,wire_length_um,297670
