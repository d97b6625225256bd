# Repair on global-route parasitics, with the last reroute allowed to end
# with a little congestion

# After repair, the stock incremental reroute left one gcell of the south
# strip one track over (capacity 22, usage 23, beside tap 13) and the flow
# stopped there. A full reroute cleared it but gave long nets thin layers
# (the decision bus lost 430 ps). So the repair runs as in the stock flow,
# the last reroute may end congested, and the gcells that are still over
# are counted here and left to the detailed router. More than a handful
# stops the run.
source $::env(FLOW_SCRIPTS)/delay_cells.tcl

# global_route sets resistance awareness anew at every call, so each
# incremental route passes it again (route.mk).
set res_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    set res_aware -resistance_aware
}

repair_design_helper
global_route -start_incremental {*}$res_aware
detailed_placement
global_route -end_incremental {*}$res_aware
estimate_parasitics -global_routing
repair_timing_helper

# Slew again after the timing repair, which sizes drivers down and, in the
# first pass, took five buffers off a decision-bus wire of 594 um and left
# it at 484 ps.
repair_design_helper

set report $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
file delete -force $report
global_route -start_incremental {*}$res_aware
detailed_placement
global_route -end_incremental {*}$res_aware -allow_congestion -congestion_report_file $report

set overflows 0
if {[file exists $report]} {
    set file [open $report]
    set overflows [regexp -all {violation type} [read $file]]
    close $file
}
puts "global route: $overflows gcells over capacity after repair"
if {$overflows > 5} {
    error "global route: $overflows gcells over capacity after repair"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
