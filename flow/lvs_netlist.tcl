read_db $::env(RESULTS_DIR)/6_final.odb

# fill, decap and tap cells stay in, with every supply pin, for LVS
write_verilog -include_pwr_gnd $::env(ODN_LVS_NETLIST)
