# Tile views for the hand-off: write_abstract.tcl, then an early and a late view of the corner

source [file dirname [info script]]/handoff_timing.tcl

handoff::record_derates
source [file dirname [info script]]/write_abstract.tcl
handoff::stop_recording

set view $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
handoff::write_views $view lumped $::env(RESULTS_DIR)/6_final.spef
