# Repair on global-route parasitics, then a whole new global route.
# The flow's own incremental route after repair_design (829 buffers on 402
# nets) ran over 35 minutes without an end in two runs, while a whole route
# of the placed top takes 15 minutes with no overflow, so the flow's
# incremental repair is skipped (SKIP_INCREMENTAL_REPAIR) and done here.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] supply.tcl]
