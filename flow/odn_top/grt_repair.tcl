# Slew and capacitance repair on global-route parasitics, then a whole new
# global route. The flow's own incremental route after repair_design (829
# buffers on 402 nets) ran over 35 minutes without an end in two runs, while
# a whole route of the placed top takes 15 minutes with no overflow, so the
# flow's incremental repair is skipped (SKIP_INCREMENTAL_REPAIR) and done
# here. Timing is not repaired here: in the run that tried it, setup repair
# took 15 minutes and left -546 ps on the tiles' scan inputs, and hold
# repair then met 8,882 endpoints down to -761 ps, which the placed top's
# tree (hold met by 8 ps in func at FF) does not show (runs/top_route.rst).
estimate_parasitics -global_routing
repair_design
detailed_placement
check_placement -verbose
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -fields {fanout cap slew} -digits 1
source [file join [file dirname [info script]] supply.tcl]
