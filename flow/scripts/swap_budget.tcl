# Failing setup classes of one level at SS against the delay that threshold-voltage swaps reach

# inputs
foreach name {SWAP_LEVEL CORE_PERIOD_PS DONT_USE_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set level $::env(SWAP_LEVEL)
if {![regexp {^rxeq_(tile|top)} $level -> kind]} {
    error "SWAP_LEVEL $level is neither a tile nor a top level"
}
set results build/flow/$level/results
if {[info exists ::env(SWAP_RESULTS)]} {
    set results $::env(SWAP_RESULTS)
}
set tile_level rxeq_tile
if {[info exists ::env(SWAP_TILE_LEVEL)]} {
    set tile_level $::env(SWAP_TILE_LEVEL)
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set inputs [list $results/6_final.odb $results/6_final.spef constraints/rxeq_$kind.sdc]
if {$kind eq "top"} {
    lappend inputs build/flow/$tile_level/views/${tile_level}_slow.lib
}
foreach file $inputs {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# slow corner libraries, every flavour
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
        lassign [split $family _] group date
        read_liberty [glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
    }
}
if {$kind eq "top"} {
    read_liberty build/flow/$tile_level/views/${tile_level}_slow.lib
}

# layout and parasitics
read_db $results/6_final.odb
read_spef $results/6_final.spef

# A driver without a routed wire (a dummy clock load, an unused pin, a tie) needs no parasitics.
# One with a wire means a SPEF that does not belong to the database.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "cannot read report_parasitic_annotation"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
        set net [[ord::get_db_block] findNet $name]
    }
    if {$net ne "" && $net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "[llength $missing] routed drivers without parasitics, first [lindex $missing 0]"
}

# functional constraints as sign-off reads them
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source constraints/rxeq_$kind.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's at_mean_arrival leaves each net with the reduced model it had before set_load, so
# the SPEF is read again, as sign-off does.
read_spef $results/6_final.spef
set_cmd_units -time ps -capacitance fF

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "swap budget %s: func mode at SS, clk_core %s ps, setup wns %.1f ps, tns %.1f ps" \
    $level $::env(CORE_PERIOD_PS) $wns $tns]

# flavour of a kit cell and whether the flow may give it SLVT
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        return $flavour
    }
    return ""
}

proc slvt_twin {master} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_SL
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $twin]} {
            return ""
        }
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [sta::find_liberty_cell $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

proc swap {name master} {
    replace_cell [get_cells $name] $master
}

# Largest arc delay of a cell instance, from its inputs to its outputs
proc cell_delay {name} {
    sta::find_delays
    set worst 0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] eq "wire"} continue
                foreach arc [$edge timing_arcs] {
                    set worst [expr {max($worst, [tcl::mathfunc::max {*}[$edge arc_delays $arc]])}]
                }
            }
            $edges finish
        }
    }
    return [sta::time_sta_ui $worst]
}

# SLVT against LVT and RVT in place
# Each sampled instance is timed at its own slew and load, then with its SLVT twin, and put
# back. LVT cells count with the review's 0.15 to 0.19 of their delay, or with less where the
# sample gains less. RVT cells count with the range measured here.
set sample_size 20
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
    dict lappend instances [[$inst getMaster] getName] [$inst getName]
}
set rvt_ratios {}
set lvt_ratios {}
puts ""
puts "SLVT delay against the cell's own flavour, first $sample_size instances by name, SS"
puts [format "%-10s %-7s %9s %10s %10s %8s" cell flavour instances "delay ps" "SLVT ps" ratio]
foreach base {NAND2x1 AND2x2 XOR2x2 BUFx4} {
    foreach from {R L} {
        set master ${base}_ASAP7_75t_$from
        if {![dict exists $instances $master]} {
            puts [format "%-10s %-7s %9d" $base $from 0]
            continue
        }
        set names [lrange [lsort -dictionary [dict get $instances $master]] 0 [expr {$sample_size - 1}]]
        set before 0
        set after 0
        foreach name $names {
            set before [expr {$before + [cell_delay $name]}]
            swap $name ${base}_ASAP7_75t_SL
            set after [expr {$after + [cell_delay $name]}]
            swap $name $master
        }
        set ratio [expr {$after / $before}]
        lappend [expr {$from eq "R" ? "rvt_ratios" : "lvt_ratios"}] $ratio
        puts [format "%-10s %-7s %9d %10.2f %10.2f %8.3f" $base $from [llength $names] \
            [expr {$before / [llength $names]}] [expr {$after / [llength $names]}] $ratio]
    }
}
if {![llength $rvt_ratios] || ![llength $lvt_ratios]} {
    error "no sampled RVT or LVT instance to measure the SLVT gain on"
}
set lvt_measured [list [expr {1 - [tcl::mathfunc::max {*}$lvt_ratios]}] [expr {1 - [tcl::mathfunc::min {*}$lvt_ratios]}]]
set rvt_gain [list [expr {1 - [tcl::mathfunc::max {*}$rvt_ratios]}] [expr {1 - [tcl::mathfunc::min {*}$rvt_ratios]}]]
set lvt_gain [list [expr {min(0.15, [lindex $lvt_measured 0])}] 0.19]
puts [format "SLVT gain measured: LVT %.3f to %.3f, RVT %.3f to %.3f of the cell delay" {*}$lvt_measured {*}$rvt_gain]
puts [format "SLVT gain used: LVT %.3f to %.3f, RVT %.3f to %.3f" {*}$lvt_gain {*}$rvt_gain]

# Path reading
# A path comes from report_checks as text with four decimals. Every pin line after the launch
# clock pin is one step: an output pin closes a cell arc, an input pin or port closes a wire.
proc path_steps {text} {
    set steps {}
    set part launch
    foreach line [split $text \n] {
        if {[regexp {^\s*Startpoint: (\S+)} $line -> name]} {
            dict set steps start $name
        } elseif {[regexp {data arrival time} $line]} {
            set part required
        } elseif {[regexp {library setup time|output external delay} $line]} {
            dict set steps margin [lindex $line 0]
        } elseif {[regexp {^\s*([-0-9.]+)\s+data required time} $line -> required]} {
            dict set steps required $required
        } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> slack]} {
            dict set steps slack $slack
        } elseif {$part eq "launch" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((.*)\)\s*$} $line -> slew delay time pin cell]} {
            dict lappend steps pins [list $pin $cell $slew $delay $time]
        }
    }
    foreach key {start pins required slack margin} {
        if {![dict exists $steps $key]} {
            error "cannot read the path report, no $key:\n$text"
        }
    }
    return $steps
}

# The parts of a path's arrival and its endpoint, by kind. Swappable delay is in lvt and rvt.
proc path_parts {steps} {
    set parts [dict create launch 0 lvt 0 rvt 0 barred 0 slvt 0 view 0 clock 0 wire 0 other 0]
    set lvt_cells {}
    set rvt_cells {}
    set launched 0
    set first ""
    foreach step [dict get $steps pins] {
        lassign $step name cell slew delay time
        set pin [get_pins -quiet $name]
        set port [expr {$pin eq "" ? [get_ports -quiet $name] : ""}]
        if {$pin eq "" && $port eq ""} {
            error "no pin or port $name in the path report"
        }
        if {!$launched} {
            if {$port ne "" && $name eq [dict get $steps start]} {
                # An input port's external delay and reference latency stand outside the level.
                dict set parts launch $time
                set launched 1
                set first $name
                continue
            }
            if {$pin ne "" && [get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
                dict set parts launch [expr {$time - $delay}]
                set launched 1
                set first $name
            } else {
                continue
            }
        }
        set last $name
        set end_slew $slew
        set arrival $time
        if {$port ne "" || [get_property $pin direction] ne "output"} {
            dict set parts wire [expr {[dict get $parts wire] + $delay}]
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
            set kind view
        } elseif {[sta::is_clock $pin]} {
            set kind clock
        } else {
            switch [flavour $master_name] {
                SL { set kind slvt }
                R - L {
                    if {[slvt_twin $master_name] eq ""} {
                        set kind barred
                    } else {
                        set kind [expr {[flavour $master_name] eq "L" ? "lvt" : "rvt"}]
                        lappend ${kind}_cells [$inst getName]
                    }
                }
                default { set kind other }
            }
        }
        dict set parts $kind [expr {[dict get $parts $kind] + $delay}]
    }
    if {!$launched} {
        error "no launch point in the path to [lindex [dict get $steps pins] end 0]"
    }
    set sum [tcl::mathop::+ {*}[lmap part {launch lvt rvt barred slvt view clock wire other} { dict get $parts $part }]]
    if {abs($sum - $arrival) > 0.05 || abs([dict get $steps required] - $arrival - [dict get $steps slack]) > 0.05} {
        error "the parts of the path to $last add up to $sum ps, its arrival is $arrival ps"
    }
    dict set parts from $first
    dict set parts to $last
    dict set parts end_slew $end_slew
    dict set parts margin [expr {-[dict get $steps margin]}]
    dict set parts required [dict get $steps required]
    dict set parts slack [dict get $steps slack]
    dict set parts lvt_cells [lsort -unique $lvt_cells]
    dict set parts rvt_cells [lsort -unique $rvt_cells]
    return $parts
}

proc gain {parts end} {
    expr {[lindex $::lvt_gain $end] * [dict get $parts lvt] + [lindex $::rvt_gain $end] * [dict get $parts rvt]}
}

proc report_paths {args} {
    sta::redirect_string_begin
    report_checks -path_delay max -format full_clock_expanded -fields {slew} -digits 4 {*}$args
    set text [sta::redirect_string_end]
    set paths {}
    foreach chunk [split [regsub -all {\n(?=Startpoint: )} $text "\x01"] "\x01"] {
        if {[string match "Startpoint: *" [string trimleft $chunk]]} {
            lappend paths [path_parts [path_steps $chunk]]
        }
    }
    return $paths
}

# name of the unit, port or tile that a pin belongs to
proc unit {name} {
    regexp {^([^/.\[]+)} $name -> unit
    return $unit
}

proc tile_class {from to} {
    set start [unit $from]
    set end [unit $to]
    if {$start eq "u_sample_pipe"} {
        return "sample pipe"
    }
    if {"u_level_rf" in [list $start $end]} {
        return "register file"
    }
    if {$start eq "u_lms"} {
        return "LMS coefficients"
    }
    if {$end eq "u_lms"} {
        return "LMS integrators"
    }
    if {"u_ffe" in [list $start $end]} {
        return "FFE S6 to S8"
    }
    if {"u_slicer" in [list $start $end]} {
        return "slicer"
    }
    return "$start to $end"
}

proc top_class {from to} {
    set start [unit $from]
    set end [unit $to]
    set units [list $start $end]
    set tile_pins [lmap name [list $from $to] {
        if {![regexp {^u_tile_\d+/(\w+)} $name -> port]} continue
        set port
    }]
    if {"u_wrap_link" in $units} {
        return "wrap link"
    }
    if {$start eq "u_reset_pipe" || $start eq "rst_core_n"} {
        return "reset pipe"
    }
    if {"u_access_net" in $units || [lsearch -glob $tile_pins acc_*] >= 0} {
        return "access net"
    }
    if {"u_decision_bus" in $units || [lsearch -glob $tile_pins dec_*] >= 0} {
        return "decision bus"
    }
    if {[llength $tile_pins]} {
        return "tile pins"
    }
    if {"u_dac_bank" in $units} {
        return "DAC bank"
    }
    if {"u_core_regs" in $units} {
        return "core registers"
    }
    if {"u_thresh_engine" in $units || "u_sequencer" in $units} {
        return "engine and sequencer"
    }
    return "$start to $end"
}

# failing endpoints by class
set failing [report_paths -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set found [llength [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
if {[llength $failing] != $found} {
    error "read [llength $failing] failing paths from the report, the timer has $found"
}
set classes {}
foreach parts $failing {
    dict lappend classes [${kind}_class [dict get $parts from] [dict get $parts to]] $parts
}

# Trial on the class's worst endpoint: every LVT and RVT cell of its worst path that may go
# faster takes its SLVT twin, the endpoint is timed again, and so on with the path that is then
# worst, until the endpoint meets or its worst path has nothing left to swap. Every cell is put
# back afterwards. Hold is not judged here.
proc trial {endpoint} {
    set swapped {}
    for {set round 0} {$round < 20} {incr round} {
        set parts [lindex [report_paths -to [get_pins $endpoint] -group_path_count 1] 0]
        set cells [concat [dict get $parts lvt_cells] [dict get $parts rvt_cells]]
        if {[dict get $parts slack] >= 0 || ![llength $cells]} break
        foreach name $cells {
            set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
            swap $name [slvt_twin $master]
            lappend swapped $name $master
        }
    }
    set slack [dict get [lindex [report_paths -to [get_pins $endpoint] -group_path_count 1] 0] slack]
    foreach {name master} $swapped {
        swap $name $master
    }
    return [list $slack [expr {[llength $swapped] / 2}]]
}

puts ""
puts "failing setup endpoints by class (ps; gain is the low to high estimate on the class's worst path)"
puts [format "%-22s %9s %8s %9s %7s %7s %13s %8s %-8s %6s %8s %6s" \
    class endpoints worst TNS LVT RVT gain deficit verdict short trial swaps]
set rows {}
dict for {class paths} $classes {
    set paths [lsort -real -index 1 [lmap parts $paths { list $parts [dict get $parts slack] }]]
    set worst [lindex $paths 0 0]
    set total 0
    set short 0
    foreach entry $paths {
        lassign $entry parts slack
        set total [expr {$total + $slack}]
        if {-$slack > [gain $parts 0]} {
            incr short
        }
    }
    set deficit [expr {-[dict get $worst slack]}]
    set verdict [expr {$deficit <= [gain $worst 0] ? "swaps" : "rebuild"}]
    lappend rows [list $class [llength $paths] [dict get $worst slack] $total $worst $deficit $verdict $short {*}[trial [dict get $worst to]]]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row class count slack total worst deficit verdict short after swaps
    puts [format "%-22s %9d %8.1f %9.1f %7.1f %7.1f %6.1f to %5.1f %8.1f %-8s %6d %8.1f %6d" \
        $class $count $slack $total [dict get $worst lvt] [dict get $worst rvt] \
        [gain $worst 0] [gain $worst 1] $deficit $verdict $short $after $swaps]
}

proc breakdown {label parts} {
    puts [format "%-22s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s -> %s" \
        $label [dict get $parts slack] [dict get $parts launch] [dict get $parts lvt] [dict get $parts rvt] \
        [dict get $parts barred] [dict get $parts slvt] [dict get $parts view] [dict get $parts clock] \
        [dict get $parts other] [dict get $parts wire] [dict get $parts margin] [dict get $parts end_slew] [dict get $parts required] \
        [dict get $parts from] [dict get $parts to]]
}
set header [format "%-22s %8s %8s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s  %s" \
    "" slack launch LVT RVT barred SLVT view clock other wires setup slew required path]

puts ""
puts "worst path of each class, arrival by part (ps; launch is the clock or input arrival, barred cells have an SLVT twin on the don't-use list)"
puts $header
foreach row [lsort -real -index 2 $rows] {
    breakdown [lindex $row 0] [lindex $row 4]
}

# Paths into and out of the tiles
# View arcs and view setup belong to the tile's timing model, which no top-level swap reaches.
if {$kind eq "top"} {
    set early_tiles {}
    set late_tiles {}
    for {set tile 0} {$tile < 15} {incr tile} {
        lappend early_tiles u_tile_$tile/nbr_post_out*
        lappend late_tiles u_tile_[expr {$tile + 1}]/nbr_pre_out*
    }
    puts ""
    puts "worst path through each group of tile pins (ps)"
    puts $header
    foreach {label option pins} [list \
        "decision bus, tile 0" -through {u_tile_0/dec_sym*} \
        "decision bus" -through {u_tile_*/dec_sym*} \
        "access response" -through {u_tile_*/acc_rsp_*} \
        "access request" -to {u_tile_*/acc_req_*} \
        "wrap out, tile 15" -through {u_tile_15/nbr_post_out*} \
        "wrap out, tile 0" -through {u_tile_0/nbr_pre_early_out*} \
        "wrap in, tile 0" -to {u_tile_0/nbr_post_in*} \
        "wrap in, tile 15" -to {u_tile_15/nbr_pre_in*} \
        "neighbour, post" -through $early_tiles \
        "neighbour, pre" -through $late_tiles \
        "lms_enable" -to {u_tile_*/lms_enable} \
        "cnt_enable" -to {u_tile_*/cnt_enable} \
        "core_reset" -to {u_tile_*/core_reset} \
        "comparator bits" -to {u_tile_*/cmp_therm*}] {
        set matched [get_pins -quiet $pins]
        if {![llength $matched]} {
            error "no tile pin matches $pins"
        }
        set paths [report_paths $option $matched -group_path_count 1]
        if {![llength $paths]} {
            error "no timed path $option $pins"
        }
        breakdown $label [lindex $paths 0]
    }
}
