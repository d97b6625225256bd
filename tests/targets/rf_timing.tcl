# Register-file timing of the tile at one corner (an OpenSTA session, run by rf_timing.sh)

set corner $::env(RF_CORNER)
set netlist $::env(RF_NETLIST)
set parasitics $::env(RF_SPEF)
set constraints $::env(RF_SDC)
set minimum_slack $::env(RF_MIN_SLACK)
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}

# The figures go to the integration team, so a run without parasitics must not pass.
if {![file readable $parasitics]} {
    puts "RF TIMING $corner FAIL: no parasitics at $parasitics"
    exit 1
}

# libraries, the platform's set for each flavour
foreach vt {LVT RVT SLVT} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
        lassign [split $family _] kind date
        read_liberty [glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib*]
    }
}

# netlist and parasitics
read_verilog $netlist
link_design rxeq_tile
read_spef $parasitics

# A few drivers without wires are normal (ties, the clock tree's dummy loads). A SPEF of
# another netlist, or one cut short, leaves most of them unannotated.
with_output_to_variable annotation {
    report_parasitic_annotation
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set nets [llength [get_nets -hierarchical *]]
puts "annotation $corner: $unannotated drivers without parasitics, $nets nets"
if {$unannotated > 0.01 * $nets} {
    puts "RF TIMING $corner FAIL: $unannotated drivers without parasitics, $nets nets"
    exit 1
}

# functional constraints with the clock tree's own latency
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $constraints

# The report goes out with the grade's period in it, so a clock at any other period stops it.
set period [get_property [get_clocks clk_core] period]
puts [format "period %s: clk_core at %.1f ps" $corner $period]
if {abs($period - $::env(CORE_PERIOD_PS)) > 0.05} {
    puts [format "RF TIMING %s FAIL: clk_core at %.1f ps, and CORE_PERIOD_PS is %s" $corner $period $::env(CORE_PERIOD_PS)]
    exit 1
}

# register groups by hierarchical name
set registers [dict create counter {} level {} sample {} bin {}]
foreach cell [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    foreach {group pattern} {
        counter {^u_level_rf/counter\[}
        level {^u_level_rf/level_entry\[\d+\]\.value\[}
        sample {^u_level_rf/sample\[}
        bin {^u_capture/bin_onehot\[}
    } {
        if {[regexp $pattern $name]} {
            dict lappend registers $group $cell
        }
    }
}

# Paths end at the data pin only. The scan input of the same flops is fed by the previous flop
# of the chain, which would otherwise show up as a register-file path.
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
    return $pins
}

# worst slack of one group and one check, with its path
proc worst_path {from to check} {
    if {![llength $from] || ![llength $to]} {
        return {}
    }
    set ends [find_timing_paths -from $from -to [data_pins $to] -path_delay $check \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# Increment: each counter reads itself and adds the hits of its S1 bin registers. Read: each
# sample register takes the level that its S1 bin selects.
set low 0
set missing 0
foreach {path from to} {
    increment counter counter
    increment bin counter
    read level sample
    read bin sample
} {
    set row [format "%-6s %-10s %-8s %-8s" $corner $path $from $to]
    set worst_setup ""
    foreach check {max min} {
        set worst [worst_path [dict get $registers $from] [dict get $registers $to] $check]
        if {![llength $worst]} {
            append row [format " %9s" "no path"]
            incr missing
            continue
        }
        set slack [lindex $worst 0]
        append row [format " %9.1f" $slack]
        if {$slack < $minimum_slack} {
            incr low
        }
        if {$check eq "max"} {
            set worst_setup [lrange $worst 1 2]
        }
    }
    if {[llength $worst_setup]} {
        append row "  [lindex $worst_setup 0] -> [lindex $worst_setup 1]"
    }
    puts $row
}

foreach {group cells} {
    counter u_level_rf/counter
    level u_level_rf/level_entry.value
    sample u_level_rf/sample
    bin u_capture/bin_onehot
} {
    puts [format "registers %-8s %4d  %s" $group [llength [dict get $registers $group]] $cells]
}
if {$low || $missing} {
    puts "RF TIMING $corner FAIL: $low figures below $minimum_slack ps, $missing without a path"
    exit 1
}
puts "RF TIMING $corner PASS"
exit 0
