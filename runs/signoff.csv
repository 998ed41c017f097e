name,figure,value
odn_tile,bench_tile_operand_bits_per_cycle,1024
odn_tile,cell_area_um2,4992.67
odn_tile,core_area_um2,9502.89
odn_tile,die_area_um2,9934.93
odn_tile,excepted_endpoints,2
odn_tile,exceptions,3
odn_tile,hold_slack_ns,0.002775
odn_tile,max_delays_ns,0.2
odn_tile,period_ns,0.889
odn_tile,power_mw,11.7378
odn_tile,setup_slack_ns,0.000583
odn_tile,synth_cells,28113
odn_tile,timed_endpoints,24778
odn_tile,wire_length_um,397770
odn_top,bench_tile_operand_bits_per_cycle,1024
odn_top,cell_area_um2,5427.1
odn_top,core_area_um2,128253
odn_top,die_area_um2,128514
odn_top,excepted_endpoints,1036
odn_top,exceptions,18
odn_top,hold_slack_ns,0.001468
odn_top,max_delays_ns,32.889
odn_top,period_ns,0.889
odn_top,power_mw,139.709
odn_top,setup_slack_ns,-0.16751
odn_top,synth_cells,18977
odn_top,timed_endpoints,78063
odn_top,wire_length_um,551348
