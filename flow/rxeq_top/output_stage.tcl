# Decision output stage at the east edge

# The S11 registers have 426 ps to reach dec_sym and dec_valid, and a whole
# cycle from the S10 stage in the middle of the row. Left to the placer they
# spread over half the row, so each is fixed on the row beside its pin, clear
# of the tap cells.
set block [ord::get_db_block]
set core [$block getCoreArea]

# Register behind a port, through at most a few inverters or buffers
proc port_register {bterm} {
    set net [$bterm getNet]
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

# rows by their lower edge, and what the tap cells already take in each
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
}
set row_bottoms [lsort -integer [dict keys $rows]]
set taken [placed_spans $block]

set placed 0
foreach bterm [$block getBTerms] {
    if {![string match dec_* [$bterm getName]]} {
        continue
    }
    set flop [port_register $bterm]
    if {$flop eq "NULL"} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # nearest row, then the first free site westward from the core edge
    set best [lindex $row_bottoms 0]
    foreach bottom $row_bottoms {
        if {abs($bottom - $pin_y) < abs($best - $pin_y)} {
            set best $bottom
        }
    }
    set row [dict get $rows $best]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set width [[$flop getMaster] getWidth]
    set used [expr {[dict exists $taken $best] ? [dict get $taken $best] : {}}]
    set x [expr {[$core xMax] - 4 * $site - $width}]
    set x [expr {$x - ($x - $origin) % $site}]
    set clash 1
    while {$clash} {
        set clash 0
        foreach span $used {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x [expr {$left - $width}]
                set x [expr {$x - ($x - $origin) % $site}]
                set clash 1
            }
        }
    }
    dict lappend taken $best [list $x [expr {$x + $width}]]
    fix_in_row $flop $row $x
    incr placed
}
puts "Output stage: $placed decision registers fixed at the east edge"
