name,figure,value
lsu_bank,bench_beats_per_cycle,1.62
lsu_bank,bench_cycles,4613
lsu_bank,bench_waw_beats_per_cycle,0.51
lsu_bank,cell_area_um2,5971.82
lsu_bank,core_area_um2,11335.8
lsu_bank,die_area_um2,12318.1
lsu_bank,excepted_endpoints,0
lsu_bank,exceptions,2
lsu_bank,hold_slack_ns,0.007801
lsu_bank,period_ns,1.176
lsu_bank,power_mw,24.2631
lsu_bank,setup_slack_ns,0.006041
lsu_bank,synth_cells,31298
lsu_bank,timed_endpoints,31356
lsu_bank,wire_length_um,306905
lsu_top,bench_beats_per_cycle,1.62
lsu_top,bench_cycles,4613
lsu_top,bench_waw_beats_per_cycle,0.51
lsu_top,cell_area_um2,11211.7
lsu_top,core_area_um2,83420.4
lsu_top,die_area_um2,85975.5
lsu_top,excepted_endpoints,0
lsu_top,exceptions,4
lsu_top,hold_slack_ns,-0.007701
lsu_top,period_ns,1.176
lsu_top,power_mw,139.246
lsu_top,setup_slack_ns,-0.026292
lsu_top,synth_cells,49439
lsu_top,timed_endpoints,64900
lsu_top,wire_length_um,787279
