# after global placement: the scan chains stitched by location
source $::env(ODN_ROOT)/flow/odn_tile/scan_chains.tcl
