source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner $::env(CORNERS)
set views $::env(ODN_VIEWS)

# write_timing_model adds an input's driving cell into every arc from it,
# the clock's too, so the constraints are read here without driving cells
rename set_driving_cell odn_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(ODN_VIEWS_SDC)] ? $::env(ODN_VIEWS_SDC) : $::env(ODN_FLOW_SDC)}]
rename set_driving_cell {}
rename odn_set_driving_cell set_driving_cell

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
