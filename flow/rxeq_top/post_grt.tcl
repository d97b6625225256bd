# Repair on global-route parasitics, then a full reroute

# The stock incremental reroute after repair left one overflowing gcell in
# the south strip (capacity 22, usage 23, beside tap 13), and the flow
# stops there. Here the repair runs as it would, and the nets are then
# routed again from scratch with the congestion iterations, which spread
# that one track.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
