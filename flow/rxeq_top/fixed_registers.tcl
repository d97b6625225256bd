# Registers that the plan places, fixed after the power grid

source $::env(TOP_DIR)/free_sites.tcl

source $::env(TOP_DIR)/output_stage.tcl
source $::env(TOP_DIR)/wrap_link.tcl
source $::env(TOP_DIR)/access_net.tcl
source $::env(TOP_DIR)/decision_bus.tcl
