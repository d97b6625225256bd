# routing and finish
# post_grt.tcl repairs on global-route parasitics and routes again in full.
export SKIP_INCREMENTAL_REPAIR = 1
# Resistance-aware layer assignment for the most critical tenth of the nets.
# FastRoute otherwise prefers the lowest free layer, and the wrap link ran
# along the north strip on M2 to M4 (46 and 20 ohm/um against 12 on M6): on
# a fresh global route of top-pinbuf its worst path went from -118.3 ps to
# -21.0 ps with this setting alone. post_grt.tcl and the ECO stage pass the
# flag again to each incremental route, since global_route sets it anew at
# every call.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
	-critical_nets_percentage 10
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_grt.tcl
# Timing repair on the global routes keeps the buffers that placement put on
# long wires.
export SKIP_BUFFER_REMOVAL = 1
# The clock trunk's rule at the default width on M4 and M5 for the
# detailed router (trunk_rule.tcl)
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/trunk_rule.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/setRC.tcl
export SKIP_REPORT_METRICS = 1
