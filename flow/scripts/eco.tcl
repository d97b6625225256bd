# ECO on the routed database: slew, setup and hold repair on extracted
# parasitics, then incremental global and detailed routing and fill

# The database is read without its written constraints: the level's own SDC
# is read once the tree is known, and reading it over the written one
# crashed OpenSTA on the duplicate reference-pin input delays.
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/eco_empty.sdc w]
load_design 6_final.odb eco_empty.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The constraints read against the built tree, as sign-off reads them
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

proc extracted_timing {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}
extracted_timing

# Fill is taken out so that new buffers find room, and put back at the end.
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extracted_timing
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
