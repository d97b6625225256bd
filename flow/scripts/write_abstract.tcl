# Tile abstract: LEF and one timing view for the corner named in ABSTRACT_CORNER

set corner $::env(ABSTRACT_CORNER)
set dir $::env(ABSTRACT_DIR)
set libs [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES)] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# write_timing_model adds the clock port's driving cell to every arc, so the
# view is written from the SDC with set_driving_cell left out. The tree is
# built, so the clock is propagated and the view carries its insertion.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_driving_cell
proc ::set_driving_cell {args} {}
source $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::sdc_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$::env(DESIGN_NAME).lef
}
