# Slack of every path that an ECO changed: setup at the slow corner and hold at the fast one,
# into each changed register and out of each new one, on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_PATHS_ODB)
source $::env(LAYER_PARASITICS_FILE)

set spef [file rootname $::env(ECO_PATHS_ODB)].spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# registers whose input logic changed, and the new ones
set block [ord::get_db_block]
source $::env(ECO_PATCH)
set registers {}
foreach {inst pin net} $eco_sinks {
    if {$pin eq "D"} {
        lappend registers $inst
    }
}

proc worst {corner side args} {
    set paths [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "-"
    }
    return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set out [open $::env(ECO_PATHS_REPORT) w]
puts $out [format "%-58s %9s %9s %9s %9s" register "in setup" "in hold" "out setup" "out hold"]
set setup_in {}
set hold_in {}
foreach name [lsort -unique $registers] {
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set d [get_pins -of_objects $cell -filter "name == D"]
    set qn [get_pins -of_objects $cell -filter "name == QN"]
    set row [list $name [worst slow max -to $d] [worst fast min -to $d] \
        [worst slow max -through $qn] [worst fast min -through $qn]]
    puts $out [format "%-58s %9s %9s %9s %9s" {*}$row]
    if {[lindex $row 1] ne "-"} { lappend setup_in [lindex $row 1] }
    if {[lindex $row 2] ne "-"} { lappend hold_in [lindex $row 2] }
}
puts $out [format "worst into changed registers: setup %s ps (slow), hold %s ps (fast)" \
    [tcl::mathfunc::min {*}$setup_in] [tcl::mathfunc::min {*}$hold_in]]
puts $out [format "worst of the level: setup %.1f ps (slow), hold %.1f ps (fast)" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
close $out
puts "eco paths: [llength [lsort -unique $registers]] registers, report in $::env(ECO_PATHS_REPORT)"
