# Wrap registers in the middle channel

# The wrap link runs from tile 15 back to tile 0 through one register a bit,
# which the plan puts in the middle of the row. Left to the placer, the
# registers sat beside tile 15 and the link into tile 0 crossed the whole
# row in one cycle (setup -138 ps after the tree). So each register is fixed
# in the channel between tiles 7 and 8, at the height of the tile pin that
# it drives, with about 490 um of wire on either side.
set block [ord::get_db_block]

# Register that drives a net, through at most a few inverters or buffers
proc driving_register {net} {
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(INV|BUF)} $master]} {
            return NULL
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

# the two tiles at the ends and the middle channel
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set west_tile [lindex $tiles 0]
set east_tile [lindex $tiles end]
set channel_left [[[lindex $tiles 7] getBBox] xMax]
set channel_right [[[lindex $tiles 8] getBBox] xMin]

# registers with the tile pin each one drives
set wrap_registers {}
set wrap_pins {}
foreach {tile pattern} [list $west_tile {nbr_post_in\[*} $east_tile {nbr_pre_in\[*}] {
    foreach iterm [$tile getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set flop [driving_register [$iterm getNet]]
        if {$flop eq "NULL" || ![string match *u_wrap_link* [$flop getName]]} {
            error "wrap link: no wrap register drives [$tile getName]/[[$iterm getMTerm] getName]"
        }
        set box [$iterm getBBox]
        lappend wrap_registers [list $flop [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend wrap_pins $iterm
    }
}
if {[llength $wrap_registers] != 40} {
    error "wrap link: found [llength $wrap_registers] wrap registers, expected 40"
}

# rows of the channel by their lower edge, and what is already placed there
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
        dict set rows [$box yMin] $row
    }
}
if {[dict size $rows] == 0} {
    error "wrap link: no rows in the channel between tiles 7 and 8"
}
set row_bottoms [lsort -integer [dict keys $rows]]
set taken [placed_spans $block]

# nearest free row, with the register in the middle of it
foreach entry $wrap_registers {
    lassign $entry flop pin_y
    set width [[$flop getMaster] getWidth]
    set placed 0
    foreach bottom [lsort -command [list apply {{y a b} {
        expr {abs($a - $y) - abs($b - $y)}
    }} $pin_y] $row_bottoms] {
        set row [dict get $rows $bottom]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
        set x [expr {$x - ($x - [$box xMin]) % $site}]
        if {[span_free $taken $bottom $x $width]} {
            dict lappend taken $bottom [list $x [expr {$x + $width}]]
            fix_in_row $flop $row $x
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "wrap link: no free row for [$flop getName]"
    }
}
puts "Wrap link: [llength $wrap_registers] registers fixed in the channel between tiles 7 and 8"

# Pin buffers beside the far edges of tiles 0 and 15
# The wrap pins of tile 0 are on its west edge and those of tile 15 on its
# east edge, so each link crosses its end tile as well. With no repeater
# past the last channel, the stretch over tile 15 reached the pin at 469 ps
# of slew on the global routes, and the tile's setup at that slew is
# 184.5 ps against about 74 ps at a clean edge. Each wrap pin gets a
# buffer fixed in the margin beside it, at the pin's height.
set pin_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set margin_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [[$west_tile getBBox] xMin] || [$box xMin] >= [[$east_tile getBBox] xMax]} {
        dict lappend margin_rows [$box yMin] $row
    }
}
set width [$pin_master getWidth]
set placed 0
foreach iterm $wrap_pins {
    set tile [$iterm getInst]
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west [expr {$tile eq $west_tile}]
    set best {}
    foreach bottom [dict keys $margin_rows] {
        foreach row [dict get $margin_rows $bottom] {
            set row_box [$row getBBox]
            if {$west != ([$row_box xMax] <= [[$west_tile getBBox] xMin])} {
                continue
            }
            set site [[$row getSite] getWidth]
            # nearest free site to the tile edge
            for {set step 0} {$step < 40} {incr step} {
                if {$west} {
                    set x [expr {[$row_box xMax] - $width - $step * $site}]
                } else {
                    set x [expr {[$row_box xMin] + $step * $site}]
                }
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                    break
                }
                if {[span_free $taken $bottom $x $width]} {
                    set cost [expr {abs($bottom - $pin_y) + $step * $site}]
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $bottom $x $row]
                    }
                    break
                }
            }
        }
    }
    if {$best eq {}} {
        error "wrap link: no site for a pin buffer of [$tile getName]/[[$iterm getMTerm] getName]"
    }
    lassign $best cost bottom x row
    set name wrap_pin_buffer_[incr placed]
    set buffer [odb::dbInst_create $block $pin_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    set net [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $bottom
    $buffer setPlacementStatus FIRM
    dict lappend taken $bottom [list $x [expr {$x + $width}]]
}
puts "Wrap link: $placed pin buffers fixed beside tiles 0 and 15"
