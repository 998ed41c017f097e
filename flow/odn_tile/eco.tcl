source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_routed.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# SLVT cells are offered to the repair here only, after routing, so that the
# share stays with the paths that need them
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set parasitics $::env(RESULTS_DIR)/5_route_routed.spef
write_spef $parasitics
# Nets that the repair makes or changes lose their extracted parasitics.
# With no estimate chosen the resizer timed them on wire-load models
# (EST-0027): in release 1.0's top it put a BUFx2 halfway along the net
# from the west edge to tile 7's scan_in[2], which routed at 42 fF, and
# sign-off found there its worst slew (349 ps) and its worst setup path
# (-114.3 ps). Placement estimates are chosen first, so that the changed
# nets get them, and the extraction is read over them for every other net.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(ODN_FLOW_SDC)

# the sign-off slew limit is 320 ps, which the platform's Liberty leaves open
set_max_transition 280 [current_design]

odn::eco_figures "before"

# unchanged cells stay where they are
set before [odn::eco_snapshot]
remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -skip_pin_swap
# hold is met on the routed tile (+2.1 ps at FF), and the hold buffers that
# a margin of 6 ps put on the scan links left a routed scan flop's SE pin
# with no access point (DRT-1231) in two runs, so hold is not repaired here

# the scan flops were placed FIRM by the flow; odn::eco_legalise holds both
# kinds and gives each its own status back
set changed [odn::eco_legalise $before]

# wires of every net on a new, resized or moved cell are routed again
odn::eco_unroute $changed
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 30 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The routed database is written before the extraction, which drops the
# router's patch shapes; then figures on the new extraction
write_db $::env(RESULTS_DIR)/5_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}
odn::eco_figures "after"
odn::report_cells
