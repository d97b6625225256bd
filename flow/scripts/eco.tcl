# ECO round on a routed database, for the tile or the top

source $::env(SCRIPTS_DIR)/load.tcl

proc env_or {name default} {
    if {[env_var_exists_and_non_empty $name]} {
        return $::env($name)
    }
    return $default
}

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
proc read_parasitics {spef} {
    if {[env_var_exists_and_non_empty CORNERS]} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

proc print_slack {stage} {
    foreach corner [env_or CORNERS default] {
        set scope [expr {[env_var_exists_and_non_empty CORNERS] ? [list -corner $corner] : {}}]
        foreach {side check} {max setup min hold} {
            set wns [sta::worst_slack {*}$scope -$side]
            set tns [sta::total_negative_slack {*}$scope -$side]
            set ends [sta::find_timing_paths -path_delay $side {*}$scope -group_path_count 1000000 -slack_max 0]
            puts [format "eco %s: %s %s wns %.2f ps tns %.2f ps endpoints %d" \
                $stage $corner $check $wns $tns [llength $ends]]
        }
    }
    puts [format "eco %s: slew %d cap %d" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    return [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} $text]
}

# The next drive strength of an ASAP7 cell (INVx2 to INVx3), outside the
# don't-use list, or nothing
proc larger_cell {cell} {
    if {![regexp {^(.+)x(\d+)(_ASAP7_\w+)$} [get_name $cell] -> function drive tail]} {
        return ""
    }
    set larger ""
    foreach candidate [get_lib_cells -quiet */${function}x*${tail}] {
        set name [get_name $candidate]
        if {![regexp {x(\d+)_ASAP7} $name -> size] || $size <= $drive} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred} continue
        if {$larger eq "" || $size < $larger_size} {
            set larger $name
            set larger_size $size
        }
    }
    return $larger
}

# A new cell can take the pin access of an untouched neighbour, and the
# router then stops with DRT-1231 on a net that was never edited. Those
# nets lose their wires too and the route runs again.
proc eco_detailed_route {arguments} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -variable output [list detailed_route {*}$arguments]} message]} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
            error $message
        }
        foreach {line name} $pins {
            set pin [$block findITerm $name]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
                error "eco: no net on $name, which the router could not reach"
            }
            set wire [[$pin getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco: wires of [[$pin getNet] getName] removed for $name"
        }
    }
}

# database and libraries
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_odb [env_or ECO_ODB $::env(RESULTS_DIR)/6_final.odb]
read_db $source_odb
source $::env(LAYER_PARASITICS_FILE)

# constraints and parasitics as sign-off reads them
# The SPEF goes in ahead of the SDC, so that the mean clock arrival picks
# its reference register on the wired tree, and again after it, because a
# set_load after the first arrival is not seen until the SPEF is read again.
# ECO_MODE names the sign-off mode, func unless set. Set empty, it gives the
# flow's constraints.
set spef [env_or ECO_SPEF [file rootname $source_odb].spef]
read_parasitics $spef
set mode func
if {[info exists ::env(ECO_MODE)]} {
    set mode $::env(ECO_MODE)
}
if {$mode ne ""} {
    set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef
print_slack before

# A session that does not see sign-off's slack must not edit. ECO_SIGNOFF_SLACK
# lists sign-off's worst slack as "corner check ps", e.g. "slow setup -3.5".
# As a stage of the flow (ECO_REQUIRE_SIGNOFF_SLACK), the round does not run without them.
if {[env_or ECO_REQUIRE_SIGNOFF_SLACK 0] && ![env_var_exists_and_non_empty ECO_SIGNOFF_SLACK]} {
    error "eco: sign-off's slack of the routed layout is not given"
}
if {[env_var_exists_and_non_empty ECO_SIGNOFF_SLACK]} {
    set tolerance [env_or ECO_SIGNOFF_TOLERANCE 3]
    foreach {corner check expected} $::env(ECO_SIGNOFF_SLACK) {
        set side [dict get {setup max hold min} $check]
        set found [sta::worst_slack -corner $corner -$side]
        if {abs($found - $expected) > $tolerance} {
            error [format "eco: %s %s slack reads %.2f ps, sign-off saw %.2f ps" \
                $corner $check $found $expected]
        }
        puts [format "eco: %s %s slack %.2f ps agrees with sign-off's %.2f ps" \
            $corner $check $found $expected]
    }
}

# cells and connections before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin]]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [lsort [lmap pin [$net getITerms] { $pin getName }]]
}

# Metal-free round (ECO_METAL_FREE): cell changes that keep every wire, so
# that the router does not run (eco_swap.tcl, the only script that reads
# its settings). The top takes
# it: there the router's first pass covers the whole die however few nets
# changed (47 minutes), and one such round did not converge.
if {[env_or ECO_METAL_FREE 0]} {
    source $::env(FLOW_SCRIPTS)/eco_swap.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    set changed [eco_swap::repair_all]
    puts "eco: $changed metal-free cell changes, no wire changed"
    if {!$changed} {
        puts "eco: no cell or net changed, the routed layout stands"
        exit
    }
    set file [open $::env(REPORTS_DIR)/eco_swaps.txt w]
    foreach swap $eco_swap::swaps {
        puts $file [join $swap "\t"]
    }
    close $file
    global_connect
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
    # The wires are those of the extracted layout, so its parasitics stand.
    print_slack after
    exit
}

# repair
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/delay_cells.tcl
remove_fillers
# The level's global route may be resistance-aware (ENABLE_RESISTANCE_AWARE),
# and global_route sets that anew at every call.
set res_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    set res_aware -resistance_aware
    if {[regexp -- {-critical_nets_percentage\s+(\S+)} $::env(GLOBAL_ROUTE_ARGS) -> percent]} {
        grt::set_critical_nets_percentage $percent
    }
}
global_route -start_incremental {*}$res_aware

# New and resized nets are estimated from placement, and every other net
# keeps its extracted parasitics.
est::set_parasitics_src placement

# The margins are small, because these slacks come from extracted parasitics
# and not from the flow's estimates.
set setup_margin [env_or ECO_SETUP_MARGIN 3]
set hold_margin [env_or ECO_HOLD_MARGIN 3]
repair_design -verbose

# repair_design plans on Steiner estimates, which missed the detours of
# some routed nets (fanout-5 inverters of the access net read up to 349 ps
# against 320). Their drivers are sized up one step at a time, judged on
# the extracted wires.
for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set sized 0
    foreach name [dict keys $drivers] {
        set larger [larger_cell [get_lib_cells -of_objects [get_cells $name]]]
        if {$larger eq ""} continue
        puts "eco: $name sized up to $larger for slew"
        replace_cell [get_cells $name] $larger
        incr sized
    }
    if {!$sized} break
}

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# legalisation of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getOrigin]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [lsort [lmap pin [$net getITerms] { $pin getName }]]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $locked] cells held in place, [dict size $touched] nets to route again"

# A round that changed no cell and no net writes nothing, and the routed
# layout stands as it is.
if {![dict size $touched]} {
    puts "eco: no cell or net changed, the routed layout stands"
    exit
}

# incremental global route
# As in post_grt.tcl, a few gcells may stay over capacity for the detailed
# router, and more than that stops the round.
set report $::env(REPORTS_DIR)/congestion_eco.rpt
file delete -force $report
global_route -end_incremental {*}$res_aware -allow_congestion -congestion_report_file $report
set overflows 0
if {[file exists $report]} {
    set file [open $report]
    set overflows [regexp -all {violation type} [read $file]]
    close $file
}
puts "eco: $overflows gcells over capacity after the incremental route"
if {$overflows > [env_or ECO_MAX_OVERFLOW 5]} {
    error "eco: $overflows gcells over capacity after the incremental route"
}

# detailed route, with the routing stage's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router takes its full first pass over the die however small the
# change, so a round that changed no net keeps its wires as they are.
if {[dict size $touched]} {
    eco_detailed_route $route_args

    # Rerouted long nets can break the antenna rules again. Each round goes
    # by what repair_antennas changed, because check_antennas after an
    # incremental route answered true while it reported no violation.
    if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
        for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
            if {![repair_antennas]} break
            eco_detailed_route $route_args
        }
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# results for the final report and the GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# extracted timing of the result
# Extraction drops the router's patches, so it comes after the database is
# written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_parasitics $::env(RESULTS_DIR)/6_eco.spef
print_slack after
