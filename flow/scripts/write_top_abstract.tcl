# Top abstract: LEF and an early and a late timing view for the corner named in ABSTRACT_CORNER

source [file dirname [info script]]/handoff_timing.tcl
set corner $::env(ABSTRACT_CORNER)
set dir $::env(ABSTRACT_DIR)

# standard cells and the tiles' views of the same corner
# The tiles come in as their own hand-off views from TILE_VIEWS, late for
# setup and early for hold, as the read-back times the top's netlist.
set cell_libs [dict get [dict create slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES)] $corner]
foreach lib $cell_libs {
    read_liberty $lib
}
if {![info exists ::env(TILE_VIEWS)]} {
    error "write_top_abstract: TILE_VIEWS names no folder of tile hand-off views"
}
read_liberty -max $::env(TILE_VIEWS)/rxeq_tile_$corner.lib
read_liberty -min $::env(TILE_VIEWS)/rxeq_tile_${corner}_early.lib

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# As for the tile, the view is written without set_driving_cell, which
# write_timing_model would add to every arc, and from the SDC as before the
# tree, with the clocks propagated afterwards.
set ::clock_tree_built 0
rename ::set_driving_cell ::sdc_driving_cell
proc ::set_driving_cell {args} {}
handoff::record_derates
source $::env(SDC_FILE)
handoff::stop_recording
rename ::set_driving_cell {}
rename ::sdc_driving_cell ::set_driving_cell

# rst_core_n's bound of one core period to its synchroniser ignores clock latency, which no check
# against the clock pin can carry. Its setup is written as a plain clk_core input's instead, with
# the derate on the synchroniser's clock, and the hand-off SDC keeps the bound.
unset_path_exceptions -setup -from [get_ports rst_core_n]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

# clock slew at the block pins
# The slew that the SDC's BUFx2_ASAP7_75t_R driver gives each clock pin with
# the routed top's load (ps), so that the check values start from the same
# edge as at sign-off, without the driver's own delay.
set clock_slews {
    clk_core {slow 20 typical 14 fast 11}
    hclk {slow 46 typical 32 fast 25}
}
dict for {port slews} $clock_slews {
    set_input_transition [dict get $slews $corner] [get_ports $port]
}

set view $dir/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$::env(DESIGN_NAME).lef
}

# setup and hold with the derates on
# write_timing_model times each input's setup and hold with the derates set
# aside, which left the top's AHB inputs 21 to 31 ps better in setup than
# the netlist at the slow corner. The worst slack from each input, with the derates and
# without, gives what OCV adds to its margin, and that goes onto each check
# value. Exceptions and input delays drop out of the difference. Data pins
# switch in zero time in both, as write_timing_model times them.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [dict keys $clock_slews]} {
        lappend data_inputs $port
    }
}
proc input_slacks {ports} {
    set slacks {}
    foreach port $ports {
        foreach {check property} {setup_rising slack_max hold_rising slack_min} {
            foreach rf {rise fall} {
                dict set slacks [get_full_name $port] $check $rf [get_property $port ${property}_$rf]
            }
        }
    }
    return $slacks
}
set derated [input_slacks $data_inputs]
foreach side {early late} {
    foreach type {cell_delay net_delay} {
        set_timing_derate -$side 1.0 -$type
    }
}
set plain [input_slacks $data_inputs]

set file [open $view]
set lines [split [read $file] "\n"]
close $file
set written {}
set pin ""
set check ""
set rf ""
set corrected 0
foreach line $lines {
    if {[regexp {^\s+pin\("([^"]+)"\) \{} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type : (setup_rising|hold_rising);} $line -> check]} {
    } elseif {[regexp {^\s+timing\(\) \{} $line]} {
        set check ""
    } elseif {$check ne "" && [regexp {^\s+(rise|fall)_constraint\(scalar\) \{} $line -> rf]} {
    } elseif {$rf ne "" && [regexp {^(\s+values\(")([-0-9.eE+]+)("\);)$} $line -> head value tail]} {
        if {[dict exists $plain $pin $check $rf]} {
            set without [dict get $plain $pin $check $rf]
            set with [dict get $derated $pin $check $rf]
            # An input without a path of that check has an infinite slack.
            if {[string is double -strict $without] && [string is double -strict $with]
                    && abs($without) < 1e6 && abs($with) < 1e6} {
                set line [format "%s%.5f%s" $head [expr {$value + $without - $with}] $tail]
                incr corrected
            }
        }
        set rf ""
    }
    lappend written $line
}
if {!$corrected} {
    error "write_top_abstract: no setup or hold value of $view corrected"
}
set file [open $view w]
puts -nonewline $file [join $written "\n"]
close $file
puts "write_top_abstract: $corrected setup and hold values of $view now carry the derates"

handoff::derates_again
handoff::write_views $view current $::env(RESULTS_DIR)/6_final.spef
