# Metal-free ECO moves on a routed database: threshold-voltage swaps, and a
# larger drive in place where the pins and fill around a cell allow it (see
# "Drive-up in place" below)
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
    # The scan flops are barred only so that synthesis and repair place no
    # new ones. With ECO_SWAP_BARRED a barred cell already in the design may
    # take another flavour of itself.
    set barred_swap [expr {[setting ECO_SWAP_BARRED 0] && [barred $name]}]
    if {[barred $candidate] && !$barred_swap} {
        return ""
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

# Every faster flavour that faster would give, one step at a time, nearest
# first; with steps 1 only the next one
proc eco_swap::faster_flavours {inst steps} {
    if {$steps == 1} {
        set cell [faster $inst]
        return [expr {$cell eq "" ? {} : [list $cell]}]
    }
    set found {}
    set original [[$inst getMaster] getName]
    while {$steps eq "all" || [llength $found] < $steps} {
        set cell [faster $inst]
        if {$cell eq ""} break
        lappend found $cell
        apply $inst $cell
    }
    if {[llength $found]} {
        apply $inst $original
    }
    return $found
}

proc eco_swap::barred {cell} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $cell]} {
            return 1
        }
    }
    return 0
}

proc eco_swap::apply {inst cell} {
    replace_cell [get_cells [$inst getName]] $cell
}

# SLVT share of the level's cells, counted as the targets check counts them
# (logic and tie cells; fill, taps and blocks aside)
namespace eval eco_swap {
    variable counted {CORE CORE_TIEHIGH CORE_TIELOW}
    variable cells 0
    variable slvt 0
}

proc eco_swap::count_slvt {} {
    variable counted
    variable cells
    variable slvt
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni $counted} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}

proc eco_swap::slvt_share {} {
    variable cells
    variable slvt
    return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

# A swap to SLVT that would take the level over the limit is refused.
proc eco_swap::slvt_allows {from to} {
    variable cells
    variable slvt
    if {![string match *_SL $to] || [string match *_SL $from]} {
        return 1
    }
    set limit [setting ECO_SLVT_LIMIT_PCT 28]
    return [expr {100.0 * ($slvt + 1) <= $limit * $cells}]
}

proc eco_swap::record {inst from to reason} {
    variable swaps
    variable slvt
    if {[string match *_SL $to] && ![string match *_SL $from]} {
        incr slvt
    }
    lappend swaps [list [$inst getName] $from $to $reason]
    puts [format "eco swap: %s %s -> %s (%s; SLVT %.2f%%)" [$inst getName] $from $to $reason [slvt_share]]
}

# The worst hold slack at each corner of the paths through an instance's
# outputs, as {corner {boundary ps inside ps}}. Boundary paths have a tile
# at one end: they start at an input or end at an output of the tile, or
# start or end in a tile at the top. With sides 0 only the worst path of
# either kind is timed and stands for both, {corner {ps ps}}: a search
# from the ports takes several times as long as one without.
proc eco_swap::hold_through {inst {sides 1}} {
    set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {$sides} {
        set tiles [get_cells -quiet -filter "is_macro"]
        if {[llength $tiles]} {
            set sides [list [list -from $tiles] [list -to $tiles]]
        } else {
            set sides [list [list -from [all_inputs]] [list -to [all_outputs]]]
        }
    } else {
        set sides {}
    }
    set through {}
    foreach corner {slow fast} {
        set any [worst_hold $pins $corner {}]
        set boundary [expr {[llength $sides] ? 1e30 : $any}]
        foreach side $sides {
            set boundary [expr {min($boundary, [worst_hold $pins $corner $side])}]
        }
        dict set through $corner [list $boundary $any]
    }
    return $through
}

proc eco_swap::worst_hold {pins corner side} {
    set worst 1e30
    foreach pin $pins {
        set ends [sta::find_timing_paths {*}$side -through $pin -path_delay min -corner $corner \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            set worst [expr {min($worst, [sta::time_sta_ui [[lindex $ends 0] slack]])}]
        }
    }
    return $worst
}

# Hold guard: where ECO_HOLD_GUARD is set, a swap may not take a boundary
# path through the swapped cell below that guard at either corner, nor any
# other path through it below ECO_HOLD_GUARD_INSIDE, unless the path was
# already below, and then no lower. The top's own session reads up to
# 19.5 ps more hold at a tile boundary than flat timing does, and inside a
# tile flat timing reads 4 to 6 ps less than the tile's own session, so the
# guards stand in for the flat check on every swap.
proc eco_swap::hold_guards {} {
    return [list [setting ECO_HOLD_GUARD ""] [setting ECO_HOLD_GUARD_INSIDE [setting ECO_HOLD_GUARD ""]]]
}

proc eco_swap::hold_guard_allows {before after} {
    dict for {corner slacks} $after {
        foreach slack $slacks was [dict get $before $corner] guard [hold_guards] {
            if {$slack < min($was, $guard) - 0.01} {
                return 0
            }
        }
    }
    return 1
}

# The guard's verdict on a swap of inst from old to cell, with cell in
# place on entry and on return. Every path through the cell at the larger
# guard or above passes both guards whatever it was before, so the search
# by kind of path, before and after the swap, runs only when the worst path
# through the cell is under it. The verdict is the same as with every
# search made.
proc eco_swap::hold_guard_check {inst old cell} {
    set high [tcl::mathfunc::max {*}[hold_guards]]
    set clear 1
    dict for {corner slacks} [hold_through $inst 0] {
        if {[lindex $slacks 1] < $high - 0.01} {
            set clear 0
        }
    }
    if {$clear} {
        return 1
    }
    apply $inst $old
    set before [hold_through $inst]
    apply $inst $cell
    return [hold_guard_allows $before [hold_through $inst]]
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

# The worst slow setup slack of the paths through an instance's outputs to
# one endpoint pin
proc eco_swap::through_slack {inst pin} {
    set worst 1e30
    foreach output [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set ends [sta::find_timing_paths -through $output -to $pin -path_delay max -corner slow \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            set worst [expr {min($worst, [sta::time_sta_ui [[lindex $ends 0] slack]])}]
        }
    }
    return $worst
}

# Setup: at each failing endpoint, the swap on its worst path that gains the
# most is kept, until the endpoint meets the margin or no swap gains. The
# candidates are each driver's faster flavours (ECO_SWAP_STEPS: 1 for the
# next one only, or all), tried by their gain, best first. The gain is the
# endpoint's (ECO_SWAP_GAIN endpoint) or that of the path through the
# swapped cell (path), with the endpoint no worse. The second serves where
# several paths reach an endpoint within a picosecond of each other: a swap
# on one of them leaves the endpoint's slack where it was, and the next
# search takes the other. The round stops at ECO_MAX_SWAPS swaps and says so.
proc eco_swap::repair_setup {margin hold_margin} {
    set max_swaps [setting ECO_MAX_SWAPS 200]
    set steps [setting ECO_SWAP_STEPS 1]
    set by_path [expr {[setting ECO_SWAP_GAIN endpoint] eq "path"}]
    set given_up {}
    set count 0
    while {1} {
        set ends [sta::find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin]
        set target ""
        set open 0
        foreach end $ends {
            set pin [get_full_name [[$end path] pin]]
            if {$pin ni $given_up} {
                incr open
                if {$target eq ""} {
                    set target $end
                }
            }
        }
        if {$target eq ""} break
        if {$count >= $max_swaps} {
            puts [format "eco swap: setup round stopped at its cap of %d swaps, %d endpoints still under %.1f ps" \
                $max_swaps $open $margin]
            break
        }
        # A path end lives only until the next search, so its pins and
        # drivers are read first.
        set pin [get_pins [get_full_name [[$target path] pin]]]
        set name [get_full_name $pin]
        set drivers [data_drivers $target]
        set before [endpoint_slack $pin]
        set limits [limits $hold_margin]
        dict set limits slow max -1e30
        set candidates {}
        foreach inst $drivers {
            set old [[$inst getMaster] getName]
            foreach cell [faster_flavours $inst $steps] {
                if {![slvt_allows $old $cell]} continue
                apply $inst $cell
                set gain [expr {[endpoint_slack $pin] - $before}]
                if {$by_path && $gain > -0.01} {
                    set gain [expr {[through_slack $inst $pin] - $before}]
                }
                apply $inst $old
                if {$gain > 0.05} {
                    lappend candidates [list $gain $inst $cell]
                }
            }
        }
        set kept 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate gain inst cell
            set old [[$inst getMaster] getName]
            set guarded [expr {[setting ECO_HOLD_GUARD ""] ne ""}]
            apply $inst $cell
            if {[within $limits] && (!$guarded || [hold_guard_check $inst $old $cell])} {
                record $inst $old $cell [format "setup at %s, %.2f ps -> %.2f ps" $name $before [endpoint_slack $pin]]
                incr count
                set kept 1
                break
            }
            apply $inst $old
        }
        if {!$kept} {
            puts [format "eco swap: no swap gains at %s (%.2f ps)" $name $before]
            lappend given_up $name
        }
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

# The round as eco.tcl runs it: clock taps, slew by flavour, slew by a
# larger drive in place, then setup. Its settings
# (ECO_HOLD_MARGIN, ECO_TAP_TOLERANCE, ECO_SETUP_MARGIN, in ps) are read
# here, so that only this file carries the metal-free round.
proc eco_swap::repair_all {} {
    set hold_margin [setting ECO_HOLD_MARGIN 3]
    count_slvt
    puts [format "eco swap: SLVT %.2f%% of cells before the round" [slvt_share]]
    set count [repair_taps [setting ECO_TAP_TOLERANCE 20] $hold_margin]
    incr count [repair_slew $hold_margin]
    incr count [repair_slew_resize $hold_margin]
    incr count [repair_setup [setting ECO_SETUP_MARGIN 3] $hold_margin]
    count_slvt
    puts [format "eco swap: SLVT %.2f%% of cells after the round" [slvt_share]]
    return $count
}

proc eco_swap::setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ---------------------------------------------------------------------------
# Drive-up in place, for a slew pin that a flavour swap cannot mend
#
# A larger drive of the same function is wider than the cell it replaces.
# ASAP7 draws the next sizes of a buffer or inverter with the input pin
# unchanged and the output pin stretched into the added sites (BUFx3 to
# BUFx4: the output's two rails run 0.051 um further, its spine moves with
# the cell's right edge). The larger cell then takes the sites of the fill
# cells beside it, and keeps every wire, where
#  - the added sites hold only fill cells (no logic cell moves), and
#  - each M1 shape and via landing of the cell's own nets that touched one
#    of its pins keeps at least a third of its M1 on the same pin of the
#    larger cell, and
#  - no M1 shape of any other net, and none of the cell's own nets off its
#    pins, comes within the M1 keep-out of a shape of the larger cell that
#    the smaller one did not have.
# The fill cells' sites that the larger cell does not take get one-site
# fill cells again. Coordinates are in database units.

namespace eval eco_swap {
    variable resizes {}
}

# Rectangles as {xmin ymin xmax ymax}
proc eco_swap::rect_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco_swap::overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The gap between two rectangles (0 where they touch or overlap)
proc eco_swap::gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

proc eco_swap::intersection {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Whether a rectangle lies inside the union of a list of rectangles
proc eco_swap::covered {rect rects} {
    return [expr {[covered_area $rect $rects] >= [area $rect]}]
}

proc eco_swap::area {rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# The area of a rectangle that the union of a list of rectangles covers, on
# the grid that their edges draw
proc eco_swap::covered_area {rect rects} {
    lassign $rect x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach r $rects {
        lassign $r rx0 ry0 rx1 ry1
        foreach x [list $rx0 $rx1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
        foreach y [list $ry0 $ry1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set total 0.0
    for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach r $rects {
                lassign $r rx0 ry0 rx1 ry1
                if {$cx > $rx0 && $cx < $rx1 && $cy > $ry0 && $cy < $ry1} {
                    set total [expr {$total + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $total
}

# A master's M1 shapes placed with a given lower-left corner and
# orientation, as a dict: pin name (or "obs") -> rectangles
proc eco_swap::placed_shapes {master x y orient} {
    set w [$master getWidth]
    set h [$master getHeight]
    set place {{x0 y0 x1 y1} {
        upvar x x y y w w h h orient orient
        switch $orient {
            R0   { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
            MX   { return [list [expr {$x + $x0}] [expr {$y + $h - $y1}] [expr {$x + $x1}] [expr {$y + $h - $y0}]] }
            MY   { return [list [expr {$x + $w - $x1}] [expr {$y + $y0}] [expr {$x + $w - $x0}] [expr {$y + $y1}]] }
            R180 { return [list [expr {$x + $w - $x1}] [expr {$y + $h - $y1}] [expr {$x + $w - $x0}] [expr {$y + $h - $y0}]] }
            default { error "eco resize: orientation $orient" }
        }
    }}
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M1"} continue
                dict lappend shapes [$mterm getName] [::apply $place {*}[rect_of $box]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
        dict lappend shapes obs [::apply $place {*}[rect_of $box]]
    }
    return $shapes
}

# The M1 rectangles of a net's routed wire (segments and the M1 boxes of
# its vias)
proc eco_swap::net_m1 {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set rects {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $pshape]} {
            set shape [$pshape cget -shape]
            if {[$shape isVia]} {
                # the via's own boxes, moved from its bounding box to the shape's
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set frame [$via getBBox]
                set dx [expr {[$shape xMin] - [$frame xMin]}]
                set dy [expr {[$shape yMin] - [$frame yMin]}]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "M1"} {
                        lappend rects [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq "M1"} {
                lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $rects
}

proc eco_swap::is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# The placement of a larger master for an instance, or an empty string with
# the reason in the variable named by why: {x y removed refill} with the
# fill instances to remove and the one-site fill cells to place again as
# {master x}
proc eco_swap::resize_plan {inst master whyvar} {
    upvar $whyvar why
    set block [ord::get_db_block]
    set old [$inst getMaster]
    lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    set grow [expr {[$master getWidth] - [$old getWidth]}]
    if {$grow <= 0 || [$master getHeight] != [$old getHeight]} {
        set why "not a wider cell of the same height"
        return ""
    }
    # The pins stay where they are: in R0 and MX the cell grows to the right
    if {$orient in {R0 MX}} {
        set nx $x0
        set added [list $x1 $y0 [expr {$x1 + $grow}] $y1]
    } else {
        set nx [expr {$x0 - $grow}]
        set added [list $nx $y0 $x0 $y1]
    }
    # the added sites: fill cells only, and covered by them
    set removed {}
    set fill_rects {}
    set near {}
    set reach [expr {[[[ord::get_db] getTech] getDbUnitsPerMicron]}]
    set probe [list [expr {[lindex $added 0] - 2 * $reach}] [expr {$y0 - $reach}] [expr {[lindex $added 2] + 2 * $reach}] [expr {$y1 + $reach}]]
    foreach other [$block getInsts] {
        set box [rect_of [$other getBBox]]
        if {![overlaps $box $probe] || $other eq $inst} continue
        lappend near $other
        if {![overlaps $box $added]} continue
        if {![is_fill $other]} {
            set why "[$other getName] ([[$other getMaster] getName]) sits in the added sites"
            return ""
        }
        lappend removed $other
        lappend fill_rects $box
    }
    if {![covered $added $fill_rects]} {
        set why "the added sites are not all fill"
        return ""
    }
    # one-site fill cells again where the removed fill reaches past the cell
    set site [[$old getSite] getWidth]
    set refill {}
    foreach fill $removed {
        lassign [rect_of [$fill getBBox]] fx0 - fx1 -
        set vt [regsub {^.*_ASAP7_75t_} [[$fill getMaster] getName] {}]
        for {set x $fx0} {$x + $site <= $fx1} {incr x $site} {
            if {$x >= [lindex $added 0] && $x + $site <= [lindex $added 2]} continue
            lappend refill [list FILLERxp5_ASAP7_75t_$vt $x]
        }
    }
    # pins and shapes
    set old_shapes [placed_shapes $old $x0 $y0 $orient]
    set new_shapes [placed_shapes $master $nx $y0 $orient]
    set old_all [concat {*}[dict values $old_shapes]]
    # The supply rails run along the whole row, where the fill cells drew
    # them before, so only signal pins and obstructions count as new.
    set fresh {}
    dict for {name rects} $new_shapes {
        set mterm [$master findMTerm $name]
        if {$mterm ne "NULL" && [$mterm getSigType] in {POWER GROUND}} continue
        foreach r $rects {
            if {$r ni $old_all} {
                lappend fresh $name $r
            }
        }
    }
    # twice M1's spacing
    set keepout [expr {2 * 0.018 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
    set own_nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        dict set own_nets [$net getName] $pin
        set old_pin [expr {[dict exists $old_shapes $pin] ? [dict get $old_shapes $pin] : {}}]
        set new_pin [expr {[dict exists $new_shapes $pin] ? [dict get $new_shapes $pin] : {}}]
        foreach r [net_m1 $net] {
            set on_pin 0
            foreach p $old_pin {
                if {[overlaps $r $p] || [gap $r $p] == 0} {
                    set on_pin 1
                }
            }
            # A landing on the pin stays on it: at least a third of its M1 on
            # the larger cell's pin (a via pad on the corner of the output's
            # rail and its old spine keeps the rail's half)
            if {$on_pin && [covered_area $r $new_pin] < [area $r] / 3.0} {
                set why "a wire of $pin at {$r} leaves the larger cell's pin"
                return ""
            }
            foreach {name f} $fresh {
                if {$on_pin && $name eq $pin} continue
                if {[gap $r $f] < $keepout} {
                    set why "a wire of $pin at {$r} comes within $keepout of the larger cell's $name at {$f}"
                    return ""
                }
            }
        }
    }
    # every other net with a pin nearby
    set seen $own_nets
    foreach other $near {
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach r [net_m1 $net] {
                foreach {name f} $fresh {
                    if {[gap $r $f] < $keepout} {
                        set why "net [$net getName] at {$r} comes within $keepout of the larger cell's $name"
                        return ""
                    }
                }
            }
        }
    }
    return [list $nx $y0 $removed $refill]
}

# Applies a plan: the fill goes, the cell takes the larger master in the
# timer and in the database at its new corner, and one-site fill cells
# take the rest.
proc eco_swap::resize_apply {inst master plan} {
    variable resizes
    lassign $plan nx ny removed refill
    set block [ord::get_db_block]
    set db [ord::get_db]
    set orient [$inst getOrient]
    set made {}
    set removed_names {}
    foreach fill $removed {
        lappend removed_names [list [$fill getName] [[$fill getMaster] getName] [rect_of [$fill getBBox]] [$fill getOrient]]
        odb::dbInst_destroy $fill
    }
    set from [[$inst getMaster] getName]
    set from_box [rect_of [$inst getBBox]]
    replace_cell [get_cells [$inst getName]] [$master getName]
    $inst setOrient $orient
    $inst setLocation $nx $ny
    $inst setPlacementStatus FIRM
    set index 0
    foreach fill $refill {
        lassign $fill cell x
        set name "eco_fill_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_[incr index]"
        set new [odb::dbInst_create $block [$db findMaster $cell] $name]
        $new setOrient $orient
        $new setLocation $x $ny
        $new setPlacementStatus FIRM
        lappend made $name
    }
    lappend resizes [list [$inst getName] $from [$master getName] $from_box $removed_names $made]
    return $from
}

# Undoes resize_apply (the last entry of resizes)
proc eco_swap::resize_undo {} {
    variable resizes
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [lindex $resizes end] name from to box removed made
    set resizes [lrange $resizes 0 end-1]
    foreach fill $made {
        odb::dbInst_destroy [$block findInst $fill]
    }
    set inst [$block findInst $name]
    set orient [$inst getOrient]
    replace_cell [get_cells $name] $from
    $inst setOrient $orient
    $inst setLocation [lindex $box 0] [lindex $box 1]
    $inst setPlacementStatus FIRM
    foreach fill $removed {
        lassign $fill fname cell fbox forient
        set new [odb::dbInst_create $block [$db findMaster $cell] $fname]
        $new setOrient $forient
        $new setLocation [lindex $fbox 0] [lindex $fbox 1]
        $new setPlacementStatus FIRM
    }
}

# The larger drives of an instance's function and flavour, smallest first,
# outside the don't-use list and with a Liberty view
proc eco_swap::larger_drives {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+[0-9]*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive suffix flavour]} {
        return {}
    }
    set found {}
    foreach lib_cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
        set candidate [get_name $lib_cell]
        if {![regexp "^${function}x(\\d+)f?_ASAP7_75t_$flavour\$" $candidate -> size] || $size <= $drive} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate]} {
                set barred 1
            }
        }
        set master [[ord::get_db] findMaster $candidate]
        if {$barred || $master eq "NULL"} continue
        lappend found [list $size [$master getWidth] $candidate]
    }
    # each corner's Liberty names the cell once
    set found [lsort -unique -index 2 $found]
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $found]] {lindex $entry 2}]
}

# Slew pins still over after the flavour swaps: the driver takes the
# smallest larger drive that fits in place and meets the pin's limit, with
# the slack limits of the round held and no new slew pin.
proc eco_swap::repair_slew_resize {hold_margin {max_tries 4}} {
    set count 0
    dict for {name slack} [slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set inst [driver_of $pin]
        if {$inst eq ""} continue
        set limits [limits $hold_margin]
        set before_count [dict size [slew_violators]]
        set tries 0
        set done 0
        foreach cell [larger_drives $inst] {
            if {[incr tries] > $max_tries} break
            set master [[ord::get_db] findMaster $cell]
            set plan [resize_plan $inst $master why]
            if {$plan eq ""} {
                puts "eco resize: [$inst getName] to $cell does not fit in place: $why"
                continue
            }
            set from [resize_apply $inst $master $plan]
            set now [slew_violators]
            set after [expr {[dict exists $now $name] ? [dict get $now $name] : 0.0}]
            if {$after < 0 || [dict size $now] >= $before_count || ![within $limits]} {
                puts [format "eco resize: %s to %s leaves %s %.2f ps over (%d slew pins), not kept" \
                    [$inst getName] $cell $name [expr {-$after}] [dict size $now]]
                resize_undo
                continue
            }
            record $inst $from $cell [format "slew at %s, %.2f ps over -> met (%.2f ps), resized in place" \
                $name [expr {-$slack}] $after]
            incr count
            set done 1
            break
        }
        if {!$done} {
            puts [format "eco resize: slew at %s still %.2f ps over its limit" $name [expr {-$slack}]]
        }
    }
    return $count
}
