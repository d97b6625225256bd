# Tile abstract: LEF and one timing view for the corner named in ABSTRACT_CORNER

set corner $::env(ABSTRACT_CORNER)
set dir $::env(ABSTRACT_DIR)
set libs [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES)] $corner]
foreach lib $libs {
    read_liberty $lib
}
# The routed tile by default. A view of the placed tile, with ideal clocks
# and estimated wires, lets the top's synthesis start early (CI).
set stage 6_final
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set stage $::env(ABSTRACT_STAGE)
}
set routed [expr {$stage eq "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$routed} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

# write_timing_model adds the clock port's driving cell to every arc, so the
# view is written from the SDC with set_driving_cell left out. Once the tree
# is built, the clock is propagated and the view carries its insertion.
set ::clock_tree_built $routed
rename ::set_driving_cell ::sdc_driving_cell
proc ::set_driving_cell {args} {}
source $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::sdc_driving_cell ::set_driving_cell
if {$routed} {
    set_propagated_clock [all_clocks]

    # A load set after the parasitics is timed wrongly until they are read
    # again.
    read_spef $::env(RESULTS_DIR)/6_final.spef
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$::env(DESIGN_NAME).lef
}
