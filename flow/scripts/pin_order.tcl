# Pin order of a level: each signal pin with its edge, layer and centre (um)

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set edge [expr {
                $y == [$die yMin] || [$box yMin] == [$die yMin] ? "south" :
                [$box yMax] == [$die yMax] ? "north" :
                [$box xMin] == [$die xMin] ? "west" :
                [$box xMax] == [$die xMax] ? "east" : "inside"}]
            lappend rows [list $edge [expr {$x / $units}] [expr {$y / $units}] \
                [[$box getTechLayer] getName] [$term getName] [$term getIoType]]
        }
    }
}

# Each edge in order: south and north from west to east, west and east from
# south to north.
proc edge_order {left right} {
    set sides {south 0 east 1 north 2 west 3 inside 4}
    set side [expr {[dict get $sides [lindex $left 0]] - [dict get $sides [lindex $right 0]]}]
    if {$side != 0} {
        return $side
    }
    set axis [expr {[lindex $left 0] in {south north} ? 1 : 2}]
    return [expr {[lindex $left $axis] < [lindex $right $axis] ? -1 : 1}]
}

set file [open $::env(PIN_ORDER_FILE) w]
puts $file "# edge x_um y_um layer pin direction"
foreach row [lsort -command edge_order $rows] {
    lassign $row edge x y layer name direction
    puts $file [format "%-6s %10.3f %10.3f %-3s %s %s" $edge $x $y $layer $name $direction]
}
close $file
