# Top after the tree: register branches balanced to the tiles, then repair

source $::env(TOP_DIR)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/post_cts.tcl
