# Quarter registers of the access net above the middle of their quarter

# Left to the placer, quarter 0's return registers sat at the centre, and
# tile 0's response crossed 500 um in the cycle of the tile's clock-to-output
# (setup -37.8 ps in signoff-top-2). We fix each quarter's registers above the
# channel between its second and third tiles, one every second register width.
set block [ord::get_db_block]
set core [$block getCoreArea]

# tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 16} {
    error "access net: found [llength $tiles] tiles, expected 16"
}
set row_top [[[lindex $tiles 0] getBBox] yMax]

# quarter registers by quarter
# Synthesis names the request registers after the tile ports that they
# drive, with the bit index of the quarter's first tile, so each group gives
# the index span of one quarter and its register count.
set groups {return_rdata {24 24} return_error {1 1} acc_req_owner {4 1} acc_req_op {8 2} \
    acc_req_addr {20 5} acc_req_wdata {64 16} acc_req_valid {4 4}}
set expected 0
dict for {name group} $groups {
    incr expected [expr {4 * [lindex $group 1]}]
}
set quarters [dict create]
set found 0
foreach inst [$block getInsts] {
    if {![regexp {^u_access_net\.([a-z_]+)\\?\[([0-9]+)\\?\]} [$inst getName] -> name bit]} {
        continue
    }
    if {![dict exists $groups $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend quarters [expr {$bit / [lindex [dict get $groups $name] 0]}] $inst
    incr found
}
if {$found != $expected} {
    error "access net: found $found quarter registers, expected $expected"
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
    if {![dict exists $quarters $quarter] || [llength [dict get $quarters $quarter]] != $expected / 4} {
        error "access net: quarter $quarter does not have [expr {$expected / 4}] registers"
    }
}

# north-strip rows above the tiles, nearest first, and what is placed in them
# Rows within the tiles' halo are cut at each tile, so a height can hold
# several row segments.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_top} {
        dict lappend rows [$box yMin] $row
    }
}
set row_bottoms [lsort -integer [dict keys $rows]]
if {[llength $row_bottoms] < 4} {
    error "access net: [llength $row_bottoms] rows above the tiles"
}
set taken [placed_spans $block]

# lowest rows first, outward from the channel's middle
set total 0
for {set quarter 0} {$quarter < 4} {incr quarter} {
    set west [lindex $tiles [expr {4 * $quarter + 1}]]
    set east [lindex $tiles [expr {4 * $quarter + 2}]]
    set centre [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [dict get $quarters $quarter]]
    set width [[[lindex $registers 0] getMaster] getWidth]
    set pitch [expr {2 * $width}]
    set slots {}
    foreach bottom [lrange $row_bottoms 0 15] {
        foreach row [dict get $rows $bottom] {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            for {set step 0} {$step < 24} {incr step} {
                set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch - $width / 2}]
                set x [expr {$centre + $offset}]
                set x [expr {$x - ($x - [$box xMin]) % $site}]
                if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                    continue
                }
                lappend slots [list $bottom $x [expr {abs($x + $width / 2 - $centre) + 4 * ($bottom - $row_top)}] $row]
            }
        }
    }
    set slots [lsort -integer -index 2 $slots]
    foreach flop $registers {
        set placed 0
        while {[llength $slots]} {
            lassign [lindex $slots 0] bottom x cost row
            set slots [lrange $slots 1 end]
            set flop_width [[$flop getMaster] getWidth]
            if {$x + $flop_width > [[$row getBBox] xMax] || ![span_free $taken $bottom $x $flop_width]} {
                continue
            }
            dict lappend taken $bottom [list $x [expr {$x + $flop_width}]]
            fix_in_row $flop $row $x
            set placed 1
            break
        }
        if {!$placed} {
            error "access net: no free site for [$flop getName] in quarter $quarter"
        }
        incr total
    }
    puts [format "Access net: quarter %d, %d registers fixed around x = %.1f um" $quarter \
        [llength $registers] [expr {$centre / double([$block getDbUnitsPerMicron])}]]
}
puts "Access net: $total quarter registers fixed"
