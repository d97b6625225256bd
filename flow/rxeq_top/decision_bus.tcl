# Decision bus S10 registers halfway between their tile and the east edge

# Left to the placer, tile 0's S10 registers went to the east end beside
# S11, so tile 0's decisions crossed the whole row in the cycle of the
# tile's clock-to-output (setup -73.9 ps after the tree). Each tile's 12 S10
# registers are fixed in the north strip halfway between the tile's
# decision pins and the east edge, which splits the way to the output stage
# into two equal stages. For tile 0 that is mid-row, as the plan has it.
set block [ord::get_db_block]
set core [$block getCoreArea]

set row_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}

# S10 registers by the tile pin that drives each one
set groups [dict create]
set found 0
foreach inst [$block getInsts] {
    if {![string match {u_decision_bus.decision_middle*} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm D] getNet]
    set source NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set source $iterm
        }
    }
    if {$source eq "NULL"} {
        error "decision bus: no tile pin drives [$inst getName]"
    }
    set box [$source getBBox]
    dict lappend groups [[$source getInst] getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
    incr found
}
if {$found != 192 || [dict size $groups] != 16} {
    error "decision bus: found $found S10 registers from [dict size $groups] tiles, expected 192 from 16"
}

# north-strip rows, middle first, and what is already placed in them
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_top} {
        dict lappend rows [$box yMin] $row
    }
}
set strip_middle [expr {($row_top + [$core yMax]) / 2}]
set taken [placed_spans $block]

# each tile's group around its point, one register every second width
dict for {tile members} $groups {
    set pin_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set centre [expr {($pin_x + [$core xMax]) / 2}]
    set width [[[lindex $members 0 0] getMaster] getWidth]
    set pitch [expr {2 * $width}]
    set slots {}
    dict for {bottom segments} $rows {
        foreach row $segments {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            for {set step 0} {$step < 16} {incr step} {
                set x [expr {$centre + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch - $width / 2}]
                set x [expr {$x - ($x - [$box xMin]) % $site}]
                if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                    continue
                }
                lappend slots [list $bottom $x [expr {abs($x + $width / 2 - $centre) + 4 * abs($bottom - $strip_middle)}] $row]
            }
        }
    }
    set slots [lsort -integer -index 2 $slots]
    foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap member $members {lindex $member 0}]] {
        set placed 0
        while {[llength $slots]} {
            lassign [lindex $slots 0] bottom x cost row
            set slots [lrange $slots 1 end]
            if {![span_free $taken $bottom $x $width]} {
                continue
            }
            dict lappend taken $bottom [list $x [expr {$x + $width}]]
            fix_in_row $flop $row $x
            set placed 1
            break
        }
        if {!$placed} {
            error "decision bus: no free site for [$flop getName]"
        }
    }
}
puts "Decision bus: 192 S10 registers fixed halfway between their tiles and the east edge"
