# Metal-free ECO moves: threshold-voltage swaps on a routed database
#
# ASAP7 draws each cell in three threshold-voltage flavours (_R, _L, _SL)
# with the same outline and the same pin shapes, so a swap between them
# leaves every wire and via where it is and changes only the implant layers
# of the GDS. eco.tcl uses these procedures where a round must not reroute
# (ECO_METAL_FREE). Every swap is checked against the two masters' abstract
# geometry first, and kept only if the repaired figure improves while the
# worst setup and hold slack elsewhere stay within the round's limits.
#
# Slacks are in the session's time unit (ps); corners are the flow's
# "slow" and "fast".

namespace eval eco_swap {
    variable swaps {}
    variable flavours {R L SL}
}

# The shapes of a master as a sorted list: outline, pins and obstructions
# on the wiring layers
proc eco_swap::abstract {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set pin [list [$mterm getName]]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [lsort $pin]
    }
    # Obstructions on the implant layers name the flavour (LVTN, SLVTP and
    # so on) and are what a swap changes; those on the wiring layers count.
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
        lappend shapes [list obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

# The next faster flavour of an instance's master that the round may use
# (outside the don't-use list, with a Liberty view and the same abstract),
# or an empty string
proc eco_swap::faster {inst} {
    variable flavours
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
        return ""
    }
    set index [lsearch $flavours $flavour]
    if {$index + 1 >= [llength $flavours]} {
        return ""
    }
    set candidate ${base}_ASAP7_75t_[lindex $flavours [expr {$index + 1}]]
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $candidate]} {
            return ""
        }
    }
    set master [[ord::get_db] findMaster $candidate]
    if {$master eq "NULL" || ![llength [get_lib_cells -quiet */$candidate]]} {
        return ""
    }
    if {[abstract $master] ne [abstract [$inst getMaster]]} {
        puts "eco swap: $candidate differs in its abstract from $name, not used"
        return ""
    }
    return $candidate
}

proc eco_swap::apply {inst cell} {
    replace_cell [get_cells [$inst getName]] $cell
}

proc eco_swap::record {inst from to reason} {
    variable swaps
    lappend swaps [list [$inst getName] $from $to $reason]
    puts "eco swap: [$inst getName] $from -> $to ($reason)"
}

proc eco_swap::worst {corner side} {
    return [sta::worst_slack -corner $corner -$side]
}

# The limits that every kept swap respects: hold at both corners no worse
# than the smaller of its value before the round and the margin, and setup
# at the slow corner no worse than before.
proc eco_swap::limits {hold_margin} {
    set limits {}
    foreach corner {slow fast} {
        dict set limits $corner min [expr {min([worst $corner min], $hold_margin)}]
    }
    dict set limits slow max [worst slow max]
    return $limits
}

proc eco_swap::within {limits} {
    dict for {corner sides} $limits {
        dict for {side limit} $sides {
            if {[worst $corner $side] < $limit - 0.01} {
                return 0
            }
        }
    }
    return 1
}

# The worst slow setup slack at one endpoint pin
proc eco_swap::endpoint_slack {pin} {
    set ends [sta::find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return 1e30
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# The instances that drive the data part of a path: every output pin from
# the endpoint back to the launching register's clock pin (Path pins run
# from the endpoint to the clock source), tiles and clock nets left out
proc eco_swap::data_drivers {path_end} {
    set drivers {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} break
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} continue
        if {$inst ni $drivers} {
            lappend drivers $inst
        }
    }
    return $drivers
}

# Setup: at each failing endpoint, the swap on its worst path that gains the
# most is kept, until the endpoint meets the margin or no swap gains.
proc eco_swap::repair_setup {margin hold_margin {max_swaps 200}} {
    set given_up {}
    set count 0
    while {$count < $max_swaps} {
        set ends [sta::find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin]
        set target ""
        foreach end $ends {
            set pin [get_full_name [[$end path] pin]]
            if {$pin ni $given_up} {
                set target $end
                break
            }
        }
        if {$target eq ""} break
        # A path end lives only until the next search, so its pins and
        # drivers are read first.
        set pin [get_pins [get_full_name [[$target path] pin]]]
        set name [get_full_name $pin]
        set drivers [data_drivers $target]
        set before [endpoint_slack $pin]
        set limits [limits $hold_margin]
        dict set limits slow max -1e30
        set best ""
        set best_gain 0.05
        foreach inst $drivers {
            set cell [faster $inst]
            if {$cell eq ""} continue
            set old [[$inst getMaster] getName]
            apply $inst $cell
            set gain [expr {[endpoint_slack $pin] - $before}]
            if {$gain > $best_gain && [within $limits]} {
                set best $inst
                set best_cell $cell
                set best_gain $gain
            }
            apply $inst $old
        }
        if {$best eq ""} {
            puts [format "eco swap: no swap gains at %s (%.2f ps)" $name $before]
            lappend given_up $name
            continue
        }
        set old [[$best getMaster] getName]
        apply $best $best_cell
        record $best $old $best_cell [format "setup at %s, %.2f ps -> %.2f ps" $name $before [endpoint_slack $pin]]
        incr count
    }
    return $count
}

proc eco_swap::slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach {line pin slack} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $text] {
        dict set found $pin $slack
    }
    return $found
}

# The instance that drives a pin's net, or an empty string
proc eco_swap::driver_of {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    return [expr {[[$inst getMaster] isBlock] ? "" : $inst}]
}

# Slew: the driver of each failing pin goes one flavour faster at a time
# while that reduces the pin's violation; then the driver's own driver,
# whose sharper edge at the driver's input sharpens its output too.
proc eco_swap::repair_slew {hold_margin} {
    set count 0
    dict for {name slack} [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set stages {}
        set inst [driver_of $pin]
        if {$inst eq ""} continue
        lappend stages $inst
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] == 1} {
            set input [get_pins -quiet [[lindex $inputs 0] getName]]
            set upstream [expr {[llength $input] ? [driver_of $input] : ""}]
            if {$upstream ne ""} {
                lappend stages $upstream
            }
        }
        set limits [limits $hold_margin]
        foreach inst $stages {
            while {$slack < 0 && [set cell [faster $inst]] ne ""} {
                set old [[$inst getMaster] getName]
                apply $inst $cell
                set now [slew_violators]
                set after [expr {[dict exists $now $name] ? [dict get $now $name] : 0.0}]
                if {$after <= $slack + 0.05 || ![within $limits]} {
                    apply $inst $old
                    break
                }
                record $inst $old $cell [format "slew at %s, %.2f ps -> %.2f ps over" $name [expr {-$slack}] [expr {-$after}]]
                incr count
                set slack $after
            }
        }
        if {$slack < 0} {
            puts [format "eco swap: slew at %s still %.2f ps over its limit" $name [expr {-$slack}]]
        }
    }
    return $count
}

# clock_core registers below each clock balancing chain (clk_balance_*),
# as {chain {buffers} {register clock pins}}
proc eco_swap::balance_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {![regexp {^(clk_balance_\d+_\d+)_(\d+)$} [$inst getName] -> chain index]} continue
        dict set chains $chain buffers $index $inst
    }
    set result {}
    dict for {chain data} $chains {
        set buffers {}
        foreach index [lsort -integer [dict keys [dict get $data buffers]]] {
            lappend buffers [dict get $data buffers $index]
        }
        lappend result $chain $buffers
    }
    return $result
}

# The slow-corner arrival (mid early and late, as the sign-off helper
# gives it) at every top clk_core register, as {pin ps}
proc eco_swap::register_arrivals {clock corner} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        if {[dict exists $corners $corner]} {
            dict set arrivals [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return $arrivals
}

# The registers whose clock path passes a given instance
proc eco_swap::registers_below {inst arrivals} {
    set below {}
    set queue [list [[$inst findITerm Y] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[dict exists $arrivals $name]} {
                lappend below $name
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal]} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $below
}

proc eco_swap::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock taps: a chain of balancing buffers whose registers' mean arrival at
# SS lies more than the tolerance after the mean of all the level's
# clk_core registers has its buffers swapped one faster, from the chain's
# head, until it is within the tolerance. A chain of cells slows more at SS
# than the trunk's wire-heavy paths, so a tap balanced on the placement
# estimate can land late at SS only.
proc eco_swap::repair_taps {tolerance hold_margin} {
    set count 0
    set arrivals [register_arrivals clk_core slow]
    set target [mean [dict values $arrivals]]
    puts [format "eco swap: clk_core registers' mean arrival at SS %.1f ps over %d registers" $target [dict size $arrivals]]
    foreach {chain buffers} [balance_chains] {
        set below [registers_below [lindex $buffers 0] $arrivals]
        if {![llength $below]} continue
        set late [expr {[mean [lmap pin $below {dict get $arrivals $pin}]] - $target}]
        if {$late <= $tolerance} continue
        puts [format "eco swap: %s (%d buffers, %d registers) %.1f ps after the mean" $chain [llength $buffers] [llength $below] $late]
        set limits [limits $hold_margin]
        foreach inst $buffers {
            set cell [faster $inst]
            if {$cell eq ""} continue
            set old [[$inst getMaster] getName]
            apply $inst $cell
            if {![within $limits]} {
                apply $inst $old
                puts "eco swap: $chain stops at [$inst getName], a faster buffer breaks the slack limits"
                break
            }
            set arrivals [register_arrivals clk_core slow]
            set now [expr {[mean [lmap pin $below {dict get $arrivals $pin}]] - [mean [dict values $arrivals]]}]
            record $inst $old $cell [format "tap %s %.1f ps -> %.1f ps after the mean" $chain $late $now]
            set late $now
            incr count
            if {$late <= $tolerance} break
        }
    }
    return $count
}

# The round as eco.tcl runs it: clock taps, slew, then setup. Its settings
# (ECO_HOLD_MARGIN, ECO_TAP_TOLERANCE, ECO_SETUP_MARGIN, in ps) are read
# here, so that only this file carries the metal-free round.
proc eco_swap::repair_all {} {
    set hold_margin [setting ECO_HOLD_MARGIN 3]
    set count [repair_taps [setting ECO_TAP_TOLERANCE 20] $hold_margin]
    incr count [repair_slew $hold_margin]
    incr count [repair_setup [setting ECO_SETUP_MARGIN 3] $hold_margin]
    return $count
}

proc eco_swap::setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
