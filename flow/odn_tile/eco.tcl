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
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(ODN_FLOW_SDC)

# the sign-off slew limit is 320 ps, which the platform's Liberty leaves open
set_max_transition 280 [current_design]

proc odn::eco_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "$label: setup $setup ps, hold $hold ps, [sta::max_slew_violation_count] slew violations"
}
odn::eco_figures "before"

# unchanged cells stay where they are
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -skip_pin_swap
# hold is met on the routed tile (+2.1 ps at FF), and the hold buffers that
# a margin of 6 ps put on the scan links left a routed scan flop's SE pin
# with no access point (DRT-1231) in two runs, so hold is not repaired here

# the scan flops were placed FIRM by the flow, so both kinds are held and
# given back their own status afterwards
set changed {}
set held [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      dict set held $name $status
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
# a site of room each side of a new or resized cell: abutted against the
# routed cells, a hold buffer left a scan flop's SE pin with no access point
# (DRT-1231) in the first run of this stage
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
puts "eco: [dict size $held] cells held in place"
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    puts "eco: resized [$inst getName] moved from [lindex [dict get $before $name] 1] to [$inst getLocation]"
  }
}
puts "eco: [llength $changed] cells new or resized"

# wires of every net on a new, resized or moved cell are routed again
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 30 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# figures on the new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}
odn::eco_figures "after"
odn::report_cells
write_db $::env(RESULTS_DIR)/5_route.odb
