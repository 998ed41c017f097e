# Repair on the routed top, timed on its own extraction: slew, then setup,
# then hold. Global routing and its repair leave hold misses that only the
# detailed routes show: in the build of commit 264b63a hold was met with
# 10 ps of margin on the global route's parasitics before the fresh global
# route, -42.0 ps after it, and -53.7 ps at SS in sign-off, with 12 pins
# over the slew limit (runs/top_closure.rst). Unchanged cells keep their
# places; only nets on new, resized or moved cells are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_routed.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(ODN_ROOT)/flow/odn_top/grt.tcl
set_dont_use $::env(DONT_USE_CELLS)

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

odn::eco_figures "eco before"

set before [odn::eco_snapshot]
remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
# The hold buffers load the nets they are put on, and nothing repaired
# slew after them: build e12's stage ended its repair with 13 pins over the
# flow's limit, and sign-off's 4 slew misses at SS (worst 491.6 ps at
# place15898/A) all sat on the net u_fill.g_row[0].word[104], to which the
# hold repair had added hold27115 (runs/top_after_release.rst).
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 0
odn::eco_figures "eco repaired, before legalisation"

# Unchanged cells are held in place (flow/lib/eco.tcl). Every wire is then
# taken out and the design routed again along the incremental global
# route's guides: with only the changed nets taken out, the detailed router
# routed every net again over the old wires and counted 506,310 violations
# at 30% of its first pass.
odn::eco_legalise $before
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: the wires of $unrouted nets taken out"
global_route -end_incremental

set arguments {}
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $option $::env($variable)
  }
}
# the router's own limit of passes: with 30 it stopped at 12 violations
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$arguments
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The routed database is written before the extraction, which drops the
# router's patch shapes (sign-off's routing check found 22,319 M2 min-area
# violations in release 1.0, where it was written after); then figures on a
# new extraction
write_db $::env(RESULTS_DIR)/5_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}
odn::eco_figures "eco after"
odn::report_cells
