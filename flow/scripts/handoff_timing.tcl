# Early and late hand-off views of a level, exact at the drivers and loads of its SDC

source [file dirname [info script]]/view_insertion.tcl

namespace eval handoff {
    variable derates {}
    variable clock_slews {10 50 130}
}

# SDC derates
# The derates are recorded as the SDC sets them, so that they can be set
# again after timing that sets them aside as write_timing_model does.
proc handoff::record_derates {} {
    rename ::set_timing_derate ::handoff::sdc_timing_derate
    proc ::set_timing_derate {args} {
        lappend ::handoff::derates $args
        ::handoff::sdc_timing_derate {*}$args
    }
}

proc handoff::stop_recording {} {
    rename ::set_timing_derate {}
    rename ::handoff::sdc_timing_derate ::set_timing_derate
    if {![llength $::handoff::derates]} {
        error "handoff: the SDC sets no derate"
    }
}

proc handoff::derates_aside {} {
    foreach side {early late} {
        foreach type {cell_delay net_delay} {
            set_timing_derate -$side 1.0 -$type
        }
    }
}

proc handoff::derates_again {} {
    foreach arguments $::handoff::derates {
        set_timing_derate {*}$arguments
    }
}

# The driver that the SDC puts on every input. The writers read the SDC
# with set_driving_cell left out, so it is taken from the file itself.
proc handoff::sdc_driver {} {
    set file [open $::env(SDC_FILE)]
    set text [read $file]
    close $file
    if {![regexp {set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} $text -> cell pin]} {
        error "handoff: no set_driving_cell in $::env(SDC_FILE)"
    }
    return [list $cell $pin]
}

proc handoff::clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set names [get_full_name $source] [get_name $clock]
        }
    }
    return $names
}

proc handoff::data_inputs {} {
    set clock_names [clock_ports]
    set ports {}
    foreach port [all_inputs] {
        if {![dict exists $clock_names [get_full_name $port]]} {
            lappend ports $port
        }
    }
    return $ports
}

proc handoff::port_net {port} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    return [get_nets [[$bterm getNet] getName]]
}

proc handoff::worst_arrival {vertex rf side} {
    set worst ""
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} {
            set worst $arrival
        }
    }
    $paths finish
    return $worst
}

# Pin capacitance of every port for the late and the early view (fF). The
# late one is write_timing_model's, the port's own load at its largest. The
# early one is smaller by the spread of the pin capacitances on the net.
proc handoff::pin_capacitances {lines} {
    set scene [sta::cmd_scene]
    sta::find_timing
    set capacitances {}
    set pin ""
    foreach line $lines {
        if {[regexp {^\s+pin\("([^"]+)"\) \{$} $line -> pin]} {
        } elseif {[regexp {^\s+(bus\(|timing\(\))} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s+capacitance : ([-0-9.eE+]+);$} $line -> capacitance]} {
            dict set capacitances $pin max $capacitance
        }
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $capacitances $name]} {
            error "handoff: the view has no capacitance for $name"
        }
        set net [port_net $port]
        set spread [sta::capacitance_sta_ui [expr {[sta::Net_capacitance $net $scene max] \
            - [sta::Net_capacitance $net $scene min]}]]
        dict set capacitances $name min [expr {[dict get $capacitances $name max] - $spread}]
    }
    return $capacitances
}

# SDC driver into a bare capacitance
# Chip integration drives each pin of the view with a lumped capacitance,
# the pin's own. A scratch instance of the SDC's driving cell, loaded by
# nothing but that capacitance, gives the delay that integration adds (its
# delay beyond the one at no load, as set_driving_cell counts it, with the
# derates on) and the slew the pin sees. {capacitance {min|max {rise|fall
# {delay slew}}}}, in the session's units. The instance stays unloaded in
# the session, which writes no database.
proc handoff::lumped_drive {capacitances} {
    lassign [sdc_driver] cell_name output
    set lib_cell [lindex [get_lib_cells */$cell_name] 0]
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $lib_pin direction] eq "input"} {
            set input [get_name $lib_pin]
        }
    }
    make_instance handoff_drive $lib_cell
    set net [make_net handoff_drive_load]
    connect_pin $net handoff_drive/$output
    set_input_delay 0 -clock [lindex [all_clocks] 0] [get_pins handoff_drive/$input]

    # An instance made after the timing graph gets no delays until the
    # graph is built again, which drops the parasitics (read again by the
    # caller).
    sta::network_changed_non_sdc
    set vertex [lindex [[get_pins handoff_drive/$output] vertices] 0]

    set drive {}
    set unloaded {}
    foreach capacitance [concat 0.0 [lsort -real -unique $capacitances]] {
        set_load $capacitance $net
        sta::find_timing
        foreach side {min max} {
            foreach rf {rise fall} {
                set arrival [sta::time_sta_ui [worst_arrival $vertex $rf $side]]
                if {$capacitance == 0.0} {
                    dict set unloaded $side $rf $arrival
                }
                dict set drive $capacitance $side $rf [list [expr {$arrival - [dict get $unloaded $side $rf]}] \
                    [sta::time_sta_ui [$vertex slew $rf $side]]]
            }
        }
    }
    set_load 0.0 $net
    return $drive
}

proc handoff::lumped_transitions {ports lumped} {
    foreach port $ports {
        foreach side {min max} {
            foreach rf {rise fall} {
                set_input_transition -$side -$rf [lindex [dict get $lumped [get_full_name $port] $side $rf] 1] $port
            }
        }
    }
}

proc handoff::input_slacks {ports} {
    set slacks {}
    foreach port $ports {
        foreach side {min max} {
            foreach rf {rise fall} {
                dict set slacks [get_full_name $port] $side $rf [get_property $port slack_${side}_$rf]
            }
        }
    }
    return $slacks
}

# clock-to-output timing
# Taken with the derates set aside, as write_timing_model takes it, for
# each clock pin slew and with the SDC's load on every output. Paths
# launched at an input are left out. {output {clock {edge {min|max
# {rise|fall {{delay slew} for each clock slew}}}}}}.
proc handoff::output_timing {} {
    set clock_ports [dict keys [clock_ports]]
    set timing {}
    foreach clock_slew $::handoff::clock_slews {
        foreach port $clock_ports {
            set_input_transition $clock_slew [get_ports $port]
        }
        sta::find_timing
        foreach port [all_outputs] {
            set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
            foreach side {min max} {
                foreach rf {rise fall} {
                    set found {}
                    set paths [$vertex path_iterator $rf $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) .* crpr_pin } [$path tag] -> clock mark]} {
                            continue
                        }
                        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                        set delay [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
                        if {![dict exists $found $clock $edge]
                                || ($side eq "max" ? $delay > [dict get $found $clock $edge]
                                    : $delay < [dict get $found $clock $edge])} {
                            dict set found $clock $edge $delay
                        }
                    }
                    $paths finish
                    dict for {clock edges} $found {
                        dict for {edge delay} $edges {
                            set key [list [get_full_name $port] $clock $edge $side $rf]
                            set entries {}
                            if {[dict exists $timing {*}$key]} {
                                set entries [dict get $timing {*}$key]
                            }
                            lappend entries [list $delay [sta::time_sta_ui [$vertex slew $rf $side]]]
                            dict set timing {*}$key $entries
                        }
                    }
                }
            }
        }
    }
    return $timing
}

proc handoff::interpolate {axis values at} {
    set count [llength $axis]
    if {$count == 1} {
        return [lindex $values 0]
    }
    set index 0
    while {$index < $count - 2 && $at > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set x0 [lindex $axis $index]
    set x1 [lindex $axis [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    return [expr {$y0 + ($at - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# the numbers between the parentheses of a Liberty attribute
proc handoff::numbers {line} {
    regexp {\((.*)\)} $line -> inside
    return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $inside]
}

# One view, early or late, from the text that write_timing_model and the
# level's writer left. Clock-to-output tables take the clock pin's slew as
# a second axis, and are moved so that they give the timed delay and slew
# at the SDC's load. Each input's check values move by its own correction.
proc handoff::rewrite_view {lines side timing anchors corrections capacitances} {
    set clock_names [clock_ports]
    set axis [join $::handoff::clock_slews ", "]
    set written {}
    set pin ""
    set related ""
    set type ""
    set constraint ""
    set loads {}
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]

        if {$side eq "min" && [regexp {^library \((\S+)\) \{$} $line -> name]} {
            set line "library (${name}_early) \{"
        }

        # table templates with the clock slew as a first axis
        if {[regexp {^  lu_table_template\((\S+)\) \{$} $line -> template]} {
            set block [lrange $lines $index [expr {$index + 3}]]
            if {[string match "*total_output_net_capacitance*" [lindex $block 1]]} {
                dict set loads $template [numbers [lindex $block 2]]
                lappend written {*}$block "  lu_table_template(${template}_clock) \{" \
                    "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" \
                    "    index_1(\"$axis\");" "    index_2(\"[join [numbers [lindex $block 2]] {, }]\");" "  \}"
                incr index 3
                continue
            }
        }

        if {[regexp {^\s+pin\("([^"]+)"\) \{$} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s+bus\(} $line]} {
            set pin ""
            set type ""
        } elseif {[regexp {^\s+timing\(\) \{$} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s+related_pin : "([^"]+)";$} $line -> related]} {
        } elseif {[regexp {^\s+timing_type : (\S+);$} $line -> type]} {
        } elseif {$type eq "" && [dict exists $capacitances $pin $side]
                && [regexp {^(\s+)capacitance : [-0-9.eE+]+;$} $line -> indent]} {
            set line [format "%scapacitance : %.4f;" $indent [dict get $capacitances $pin $side]]
        } elseif {$type in {rising_edge falling_edge}
                && [regexp {^(\s+)(cell|rise|fall)_(rise|fall|transition)\((\S+)\) \{$} $line -> indent first second template]} {
            set rf [expr {$first eq "cell" ? $second : $first}]
            set column [expr {$first eq "cell" ? 0 : 1}]
            set kind [expr {$first eq "cell" ? "cell_$rf" : "${rf}_transition"}]
            set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
            set clock [dict get $clock_names $related]
            if {![dict exists $timing $pin $clock $edge $side $rf]} {
                error "handoff: $pin has no $side $rf timing from a $edge of $clock"
            }
            set timed [lmap entry [dict get $timing $pin $clock $edge $side $rf] {lindex $entry $column}]

            # write_timing_model gives a scalar only to an output that no
            # library cell drives.
            if {![dict exists $loads $template]} {
                error "handoff: the clock-to-output $kind of $pin has no load table"
            }

            # The block is the table's opening line, its index, its values
            # and the closing brace.
            set end $index
            while {![regexp {^\s+\}$} [lindex $lines $end]]} {
                incr end
            }
            set table_values [numbers [lindex $lines [expr {$end - 1}]]]
            set table_loads [dict get $loads $template]
            set anchor [interpolate $table_loads $table_values [dict get $anchors $pin $side]]
            set rows {}
            foreach value $timed {
                set row [lmap table_value $table_values {format %.5f [expr {$table_value + $value - $anchor}]}]
                lappend rows "\"[join $row {, }]\""
            }
            lappend written "$indent$kind\(${template}_clock\) \{" "$indent  index_1(\"$axis\");" \
                "$indent  index_2(\"[join $table_loads {, }]\");" "$indent  values([join $rows {, }]);" "$indent\}"
            set index $end
            continue
        } elseif {[regexp {^(setup|hold)_(rising|falling)$} $type -> check]
                && [regexp {^\s+(rise|fall)_constraint\(\S+\) \{$} $line -> constraint]} {
        } elseif {$constraint ne "" && [regexp {^(\s+values\()(.*)(\);)$} $line -> head body tail]} {
            if {[dict exists $corrections $pin $check $constraint]} {
                set shift [dict get $corrections $pin $check $constraint]
                set body [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $body \
                    "\[format %.5f \[expr {& + $shift}\]\]"]
                set line "$head[subst -nobackslashes -novariables $body]$tail"
            }
            set constraint ""
        }
        lappend written $line
    }
    return $written
}

# timing groups of each pin in order of their related pin
# write_timing_model gives a pin's groups for two clocks in either order from one run to the
# next (scan_en of the top), so they are sorted to make the views repeat byte for byte. The sort
# is stable, and groups of one related pin keep the order they were written in.
proc handoff::sort_timing_groups {lines} {
    set sorted {}
    set count [llength $lines]
    set index 0
    while {$index < $count} {
        set line [lindex $lines $index]
        lappend sorted $line
        incr index
        if {![regexp {^(\s+)pin\("[^"]+"\) \{$} $line -> indent]} {
            continue
        }
        set groups {}
        set start ""
        while {$index < $count && [lindex $lines $index] ne "$indent\}"} {
            set line [lindex $lines $index]
            if {$line eq "$indent  timing() \{"} {
                set start $index
                set related ""
            } elseif {$start eq ""} {
                if {[llength $groups]} {
                    error "handoff: a line between the timing groups of the pin at line $index"
                }
                lappend sorted $line
            } else {
                regexp {^\s+related_pin : "([^"]+)";$} $line -> related
                if {$line eq "$indent  \}"} {
                    lappend groups [list $related [lrange $lines $start $index]]
                    set start ""
                }
            }
            incr index
        }
        foreach group [lsort -index 0 $groups] {
            lappend sorted {*}[lindex $group 1]
        }
    }
    return $sorted
}

# Early and late views
# The late view, written by write_timing_model at $view, is rewritten in
# place and the early view is written beside it. The reference says how
# the view's check values were timed: "lumped" for tables over the data
# and clock pin slews, which are read at the slews of the SDC's driver
# into each pin's capacitance, and "current" for scalars timed as the
# session stands.
proc handoff::write_views {view reference spef} {
    set file [open $view]
    set lines [sort_timing_groups [split [read $file] "\n"]]
    close $file

    set clock_names [clock_ports]
    set inputs [data_inputs]
    set capacitances [pin_capacitances $lines]

    # lumped drive of every input pin
    set wanted {}
    foreach port [all_inputs] {
        lappend wanted {*}[dict values [dict get $capacitances [get_full_name $port]]]
    }
    set drive [lumped_drive $wanted]
    read_spef $spef
    set lumped {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach side {min max} {
            # exact numeric match: a view writes an unread input's pin as 0.0000
            set capacitance [lsearch -inline -exact -real [dict keys $drive] [dict get $capacitances $name $side]]
            if {$capacitance eq ""} {
                error "handoff: no lumped drive for $name ($side, [dict get $capacitances $name $side])"
            }
            dict set lumped $name $side [dict get $drive $capacitance $side]
        }
    }

    # check corrections
    # The view's slack at an input, with integration's lumped driver in
    # front of the pin, is made the one the SDC's driver gives through the
    # pin's own wire. Exceptions and input delays drop out of the
    # difference.
    if {$reference eq "lumped"} {
        lumped_transitions [concat $inputs [get_ports [dict keys $clock_names]]] $lumped
    }
    set reference_slacks [input_slacks $inputs]
    lumped_transitions [get_ports [dict keys $clock_names]] $lumped
    set insertion [mean_insertion]
    lassign [sdc_driver] cell_name output
    set_driving_cell -lib_cell $cell_name -pin $output $inputs
    set driven_slacks [input_slacks $inputs]
    set corrections {}
    dict for {name sides} $driven_slacks {
        foreach {check side sign} {setup max -1 hold min 1} {
            foreach rf {rise fall} {
                set driven [dict get $sides $side $rf]
                set timed [dict get $reference_slacks $name $side $rf]
                if {![string is double -strict $driven] || ![string is double -strict $timed]
                        || abs($driven) > 1e6 || abs($timed) > 1e6} {
                    continue
                }
                set delay [lindex [dict get $lumped $name $side $rf] 0]
                dict set corrections $name $check $rf [expr {$timed + $sign * $delay - $driven}]
            }
        }
    }

    # clock-to-output timing, and the load each view is read at
    derates_aside
    set timing [output_timing]
    set anchors {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach side {min max} {
            set outside [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port $side] \
                + [sta::port_ext_wire_cap $port $side]}]]
            dict set anchors $name $side [expr {$outside + [dict get $capacitances $name $side]}]
        }
    }

    set early_view [file rootname $view]_early.lib
    foreach {side path} [list max $view min $early_view] {
        set written [rewrite_view $lines $side $timing $anchors $corrections $capacitances]
        set file [open $path w]
        puts -nonewline $file [join $written "\n"]
        close $file
        write_mean_insertion $path $insertion
    }

    set largest 0.0
    dict for {name checks} $corrections {
        dict for {check rfs} $checks {
            dict for {rf shift} $rfs {
                if {abs($shift) > abs($largest)} {
                    set largest $shift
                }
            }
        }
    }
    puts [format "handoff: %s and %s written, check values moved by up to %.1f ps" $view $early_view $largest]
}
