# Libraries and port figures shared by the hand-off sessions

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7

proc fail {reason} {
    puts "HANDOFF FAIL: $reason"
    exit 1
}

# the kit's cell libraries of one corner, every flavour
proc read_cell_libraries {corner} {
    global platform
    set code [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
            lassign [split $family _] kind date
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${code}_nldm_${date}.lib*]
        }
    }
}

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# worst setup and hold slack of the paths from each data input or to each
# output (ps), INF where there is none
# The paths are searched port by port: the slack property of a port vertex
# can be finite where no path is timed (a port under case analysis, an
# input that nothing reads).
proc port_slacks {port} {
    set direction [get_property $port direction]
    set worst [dict create max INF min INF]
    foreach path_end [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port \
            -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set check [$path_end min_max]
        set slack [get_property $path_end slack]
        if {[dict get $worst $check] eq "INF" || $slack < [dict get $worst $check]} {
            dict set worst $check $slack
        }
    }
    return $worst
}

proc write_port_slacks {file} {
    set clocks [clock_ports]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clocks} {
            continue
        }
        set worst [port_slacks $port]
        puts $file [format "slack %s %s %s %s" $name [get_property $port direction] [dict get $worst max] \
            [dict get $worst min]]
    }
}

# Inputs named in HANDOFF_BOUND_INPUTS lose the setup side of their exceptions, the bound that
# ignores clock latency, and are timed against the clock like any other input.
proc drop_bounds {} {
    foreach name $::env(HANDOFF_BOUND_INPUTS) {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            fail "no input $name to time without its bound"
        }
        unset_path_exceptions -setup -from $port
    }
}
