# Repair on the routed top, timed on its own extraction: slew, then setup,
# then hold. Global routing and its repair leave hold misses that only the
# detailed routes show: in the build of commit 264b63a hold was met with
# 10 ps of margin on the global route's parasitics before the fresh global
# route, -42.0 ps after it, and -53.7 ps at SS in sign-off, with 12 pins
# over the slew limit (runs/top_closure.rst). Unchanged cells keep their
# places, and the design is routed again (odn::eco_reroute).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_routed.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(ODN_ROOT)/flow/odn_top/grt.tcl
source $::env(ODN_ROOT)/flow/odn_top/eco_steps.tcl
set_dont_use $::env(DONT_USE_CELLS)

set parasitics $::env(RESULTS_DIR)/5_route_routed.spef
odn::eco_parasitics $::env(RESULTS_DIR)/5_route_routed.odb $parasitics

odn::eco_figures "eco before"

set before [odn::eco_snapshot]
set nets [odn::eco_net_snapshot]
remove_fillers

repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
# The hold buffers load the nets they are put on, and nothing repaired
# slew after them: build e12's stage ended its repair with 13 pins over the
# flow's limit, and sign-off's 4 slew misses at SS (worst 491.6 ps at
# place15898/A) all sat on the net u_fill.g_row[0].word[104], to which the
# hold repair had added hold27115 (runs/top_after_release.rst).
repair_design
odn::repair_tile_input_slew 0.85 BUFx4f_ASAP7_75t_R eco
odn::repair_wire_slew 280 BUFx4f_ASAP7_75t_R eco
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 0
odn::eco_setup_margin $::env(ODN_ECO_SETUP_MARGIN)
odn::eco_figures "eco repaired, before legalisation"

# Unchanged cells are held in place (flow/lib/eco.tcl); then the design
# is routed again (flow/odn_top/eco_steps.tcl).
set changed [odn::eco_legalise $before]
odn::eco_reroute $parasitics $nets $changed
odn::eco_figures "eco after"
odn::report_cells
