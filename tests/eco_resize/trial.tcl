# Trial of the metal-free drive-up in place (eco_swap::resize_plan and
# resize_apply) on a routed layout: every buffer and inverter, up to
# TRIAL_CELLS of them, is asked for its next larger drive; the reason of
# each refusal is printed, and up to TRIAL_APPLY of the fitting ones are
# applied, one undone and applied again. The result is written as
# 6_1_fill.odb for the GDS and for sign-off's drc and lvs (run.sh).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_ODB)
source $::env(FLOW_SCRIPTS)/eco_swap.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set reasons {}
set fits {}
set tried 0
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)x\d+f?_ASAP7} [[$inst getMaster] getName]]} continue
    set cells [eco_swap::larger_drives $inst]
    if {![llength $cells]} continue
    set cell [lindex $cells 0]
    set plan [eco_swap::resize_plan $inst [[ord::get_db] findMaster $cell] why]
    incr tried
    if {$plan eq ""} {
        puts "trial refused: [$inst getName] [[$inst getMaster] getName] -> $cell: $why"
        # the kind of refusal, without names and coordinates
        set kind [regsub -all {\{[^\}]*\}} $why {}]
        set kind [regsub -all {\S*[_/\\]\S*} $kind {NAME}]
        dict incr reasons $kind
    } else {
        lappend fits [list $inst $cell $plan]
    }
    if {$tried >= $::env(TRIAL_CELLS)} break
}
puts "trial: $tried cells asked, [llength $fits] fit"
dict for {kind count} $reasons {
    puts "trial: refused $count: $kind"
}
set applied 0
foreach fit $fits {
    lassign $fit inst cell plan
    set from [eco_swap::resize_apply $inst [[ord::get_db] findMaster $cell] $plan]
    puts "trial applied: [$inst getName] $from -> $cell [$inst getOrient] [eco_swap::rect_of [$inst getBBox]]"
    if {[incr applied] >= $::env(TRIAL_APPLY)} break
}
if {!$applied} {
    error "trial: no cell fits, nothing to check"
}
# undo the last one and apply it again
set last [lindex $eco_swap::resizes end]
set box [lindex $last 3]
eco_swap::resize_undo
set inst [$block findInst [lindex $last 0]]
if {[[$inst getMaster] getName] ne [lindex $last 1] || [eco_swap::rect_of [$inst getBBox]] ne $box} {
    error "trial: undo did not restore [lindex $last 0]"
}
set master [[ord::get_db] findMaster [lindex $last 2]]
eco_swap::resize_apply $inst $master [eco_swap::resize_plan $inst $master why]
# check_placement stops the script on an illegal placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
