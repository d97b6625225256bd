# Site bookkeeping shared by the scripts that fix cells in the floorplan
# (output_stage.tcl, wrap_link.tcl, access_net.tcl, decision_bus.tcl)

# Spans of every placed cell other than the tiles, as {left right} in
# database units, by the lower edge of their row
proc placed_spans {block} {
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    return $taken
}

# Whether a cell of the given width at x, in the row whose lower edge is at
# bottom, overlaps none of the spans in taken
proc span_free {taken bottom x width} {
    if {![dict exists $taken $bottom]} {
        return 1
    }
    foreach span [dict get $taken $bottom] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
            return 0
        }
    }
    return 1
}

# Fixes a cell at x in a row, in the row's orientation
proc fix_in_row {inst row x} {
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}
