source $::env(FLOW_DIR)/cts_report.tcl
report_clock_figures 5_1_grt_routed

# DESIGN REPAIR
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# TIMING REPAIR
# As after the tree, only hold is repaired, at both corners.
estimate_parasitics -global_routing
if {!$::env(SKIP_HOLD_REPAIR)} {
  repair_timing_helper -hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
}
check_placement -verbose
global_connect
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_clock_figures 5_1_grt
report_trunk_layers 5_1_grt -global_route
