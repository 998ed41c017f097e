# Slew repair on the ECO stage's routes, timed on their own extraction.
# The ECO stage times the nets that it changes on placement estimates and
# then routes them, so its routes leave pins over the slew limit that no
# repair saw (7 at SS in build e13, worst 359.5 ps). The stage runs twice,
# each time on the last routes, and routes the design again
# (odn::eco_reroute; runs/top_after_release.rst).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ODN_ECO_SLEW_INPUT)
# The ECO stage joined its fill cells to the supplies. Taking them out
# after the parasitics are chosen marks the supply nets as changed, and
# repair then stops with EST-0104 (inconsistent parasitics state).
remove_fillers
source $::env(LAYER_PARASITICS_FILE)
source $::env(ODN_ROOT)/flow/odn_top/grt.tcl
source $::env(ODN_ROOT)/flow/odn_top/eco_steps.tcl
set_dont_use $::env(DONT_USE_CELLS)

set parasitics $::env(RESULTS_DIR)/5_5_eco_slew.spef
odn::eco_parasitics $::env(RESULTS_DIR)/$::env(ODN_ECO_SLEW_INPUT) $parasitics

odn::eco_figures "eco slew before"
report_check_types -max_slew -violators -format end

set before [odn::eco_snapshot]
set nets [odn::eco_net_snapshot]
repair_design
odn::repair_tile_input_slew 0.85 BUFx4f_ASAP7_75t_R $::env(RUN_LOG_NAME_STEM)
odn::repair_wire_slew 280 BUFx4f_ASAP7_75t_R $::env(RUN_LOG_NAME_STEM)
# The scan flops are kept from synthesis and repair (DONT_USE_ASAP7 in the
# Makefile), so no repair could speed up the launch of tile 0's core_rst_n:
# in build e17 the ECO stage and the first slew stage left it at -17.0 ps
# behind an SDFHx1 (RVT) whose leaf is clocked about 100 ps after the
# ungated registers' mean. Every drive and threshold of SDFH has the same
# pins, so this setup repair may size a scan flop or change its threshold;
# the chains are untouched. A probe on e17's ECO routes swapped that flop to
# LVT and met both reset paths (tile 0 +10.8 ps, tile 4 +15.0 ps), with every
# endpoint but the scan links at +1.6 ps or more
# (runs/top_after_release.rst).
set scan_flops [get_lib_cells */SDFH*]
unset_dont_use $scan_flops
odn::eco_setup_margin $::env(ODN_ECO_SETUP_MARGIN)
set_dont_use $scan_flops
# Each full route moves hold by a few ps: the second run without a margin
# met slew and left -0.5 ps of hold at SS in trial e15b.
repair_timing -hold -hold_margin $::env(ODN_ECO_SLEW_HOLD_MARGIN) -allow_setup_violations
odn::eco_figures "eco slew repaired, before legalisation"

set changed [odn::eco_legalise $before]
odn::eco_reroute $parasitics $nets $changed
odn::eco_figures "eco slew after"
report_check_types -max_slew -violators -format end
odn::report_cells
