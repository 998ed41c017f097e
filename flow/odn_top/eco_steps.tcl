# extraction of the routed database, read for every corner
proc odn::eco_parasitics {parasitics} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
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
}

# Every wire is taken out and the design routed again along the incremental
# global route's guides, then fill is put back, the routed database written
# and a new extraction read. With only the changed nets' wires taken out,
# the detailed router routed every net again over the old wires and counted
# 506,310 violations at 30% of its first pass. The caller has legalised its
# changes and started the incremental global route.
proc odn::eco_reroute {parasitics} {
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
  # violations in release 1.0, where it was written after); then a new
  # extraction is read
  write_db $::env(RESULTS_DIR)/5_route.odb
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
}
