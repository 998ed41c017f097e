name,figure,value
odn_tile,bench_tile_operand_bits_per_cycle,1024
odn_tile,cell_area_um2,4892.3
odn_tile,core_area_um2,9502.89
odn_tile,die_area_um2,9934.93
odn_tile,excepted_endpoints,2
odn_tile,exceptions,3
odn_tile,hold_slack_ns,0.002093
odn_tile,max_delays_ns,0.2
odn_tile,period_ns,0.889
odn_tile,power_mw,11.5997
odn_tile,setup_slack_ns,-0.070203
odn_tile,synth_cells,28113
odn_tile,timed_endpoints,24778
odn_tile,wire_length_um,398909
