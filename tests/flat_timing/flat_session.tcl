# Flat timing of rxeq_top with its tiles as netlists, one mode at one corner (run by flat_timing.py)

suppress_msg 1212

set started [clock seconds]
proc step {name} {
    puts "flat: $name after [expr {[clock seconds] - $::started}] s"
}

# inputs
foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC FLAT_TILES FLAT_PATHS FLAT_OUT
        SIGNOFF_MODE CORE_PERIOD_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
set out $::env(FLAT_OUT)
file mkdir $out
file delete $out/results.txt

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
if {[sta::find_liberty_cell rxeq_tile] ni {"" NULL}} {
    error "a Liberty view of rxeq_tile is loaded, and the tiles must be timed as netlists"
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rxeq_top
step linked

# tile instances
set tiles {}
foreach cell [get_cells -filter "ref_name == rxeq_tile" *] {
    if {![get_property $cell is_hierarchical]} {
        error "[get_full_name $cell] is not linked to the tile's netlist"
    }
    lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != $::env(FLAT_TILES)} {
    error "found [llength $tiles] rxeq_tile instances, expected $::env(FLAT_TILES)"
}

# parasitics
# The top's file goes first, because reading it clears the networks of the
# nets that cross into the tiles, which each tile's file then extends.
proc read_parasitics {tiles} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach tile $tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
}
read_parasitics $tiles
step "parasitics read"

# A driver without a load (an unused input, a spare tie cell, a dummy clock
# load) has no wire to annotate. Any other unannotated driver means a SPEF
# that does not fit the netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend missing $name
        continue
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, for example [lrange $missing 0 4]"
}

# constraints
# The clocks are propagated through the built tree. The SPEFs are read again
# after the SDC, as sign-off does, so that no reduced parasitic model
# predates a set_load.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
step constrained
read_parasitics $tiles
step "parasitics read again"

# worst slack and paths
set results [open $out/results.txt.part w]
puts $results "mode $::env(SIGNOFF_MODE)"
puts $results "tiles $tiles"
puts $results "period_ps [get_property [get_clocks clk_core] period]"
# worst_slack is asked first. Asked after find_timing_paths, it left the
# path ends found invalid, and OpenSTA crashed on the next get_property.
foreach {side check} {max setup min hold} {
    set overall [worst_slack -$side]
    set path_ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        error "no $check path is timed"
    }
    set worst [lindex $path_ends 0]
    if {abs([get_property $worst slack] - $overall) > 0.05} {
        error "worst $check slack $overall ps is on no reported path"
    }
    puts $results "${check}_ps [get_property $worst slack]"
    puts $results "${check}_from [get_full_name [get_property $worst startpoint]]"
    puts $results "${check}_to [get_full_name [get_property $worst endpoint]]"
    report_checks -path_delay $side -sort_by_slack -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 \
        -fields {slew capacitance input_pin} -digits 1 > $out/$check.rpt
    step "$check timed"
}

# clock arrival at every register of both clocks
# The late arrival of the rising edge, from the clock's port, with the
# derates applied. A clock with no register, a register on both clocks or a
# register that no clock reaches stops the session.
if {$::env(SIGNOFF_MODE) eq "func"} {
    set arrivals [open $out/arrivals.tsv w]
    puts $arrivals "clock\tpin\tarrival_ps"
    set seen [dict create]
    foreach clock {clk_core hclk} {
        set falling [all_registers -fall_clock $clock -edge_triggered -cells]
        if {[llength $falling]} {
            error "[llength $falling] registers take the falling edge of $clock, and only rising edges are measured"
        }
        set count 0
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                error "$name is clocked by both [dict get $seen $name] and $clock"
            }
            dict set seen $name $clock
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL"} {
                error "no clock arrives at $name"
            }
            puts $arrivals "$clock\t$name\t[sta::time_sta_ui [$path arrival]]"
            incr count
        }
        if {$count == 0} {
            error "no register is clocked by $clock"
        }
        puts $results "registers_$clock $count"
    }
    close $arrivals
    step "clock arrivals written"
}

puts $results "inputs $inputs"
close $results
file rename -force $out/results.txt.part $out/results.txt
