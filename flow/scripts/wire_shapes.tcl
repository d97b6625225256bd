# Shapes of a net's wire, read from the wire's own data

# The walk follows OpenDB's wire shape iterator, which Tcl cannot reach.
# A shape is {rect LAYER x1 y1 x2 y2} or {via NAME x y}, with the via at
# its origin.
namespace eval wire_shapes {
    # wire opcodes by number, and the flags of the opcode byte
    variable opcodes {path short junction rule x y colinear via tech_via iterm bterm operand property
        vwire rect nop color via_color}
    variable opcode_mask 0x1f
    variable extension 0x80
    variable exit_top 0x80
    variable block_rule 0x80
}

proc wire_shapes::opcode {wire index} {
    variable opcodes
    variable opcode_mask
    return [lindex $opcodes [expr {[$wire getOpcode $index] & $opcode_mask}]]
}

# The point and layer that a junction refers to, found by walking back
# from it
proc wire_shapes::junction_point {wire index} {
    variable exit_top
    set tech [ord::get_db_tech]
    set want_x 1
    set want_y 1
    set want_layer 1
    set point_x 0
    set point_y 0
    set layer NULL
    while {$index >= 0} {
        set operand [$wire getData $index]
        switch -- [opcode $wire $index] {
            path - short {
                if {$want_layer} {
                    set layer [odb::dbTechLayer_getTechLayer $tech $operand]
                    set want_layer 0
                }
            }
            junction {
                set index $operand
                continue
            }
            x {
                if {$want_x} {
                    set point_x $operand
                    set want_x 0
                }
            }
            y {
                if {$want_y} {
                    set point_y $operand
                    set want_y 0
                }
            }
            via - tech_via {
                if {$want_layer} {
                    set cut [via $wire $index]
                    if {[$wire getOpcode $index] & $exit_top} {
                        set layer [$cut getTopLayer]
                    } else {
                        set layer [$cut getBottomLayer]
                    }
                    set want_layer 0
                }
            }
        }
        if {!$want_x && !$want_y && !$want_layer} break
        incr index -1
    }
    return [list $point_x $point_y $layer]
}

proc wire_shapes::via {wire index} {
    if {[opcode $wire $index] eq "via"} {
        return [odb::dbVia_getVia [$wire getBlock] [$wire getData $index]]
    }
    return [odb::dbTechVia_getTechVia [ord::get_db_tech] [$wire getData $index]]
}

# Width of a non-default rule's layer rule by its id. OpenDB's lookup by
# id does not resolve from Tcl, so the rules are listed once.
proc wire_shapes::rule_width {owner id} {
    variable rule_widths
    if {![info exists rule_widths]} {
        set tech [ord::get_db_tech]
        set rule_widths [dict create]
        foreach {kind rules} [list block [[ord::get_db_block] getNonDefaultRules] tech [$tech getNonDefaultRules]] {
            foreach rule $rules {
                foreach layer [$tech getLayers] {
                    set layer_rule [$rule getLayerRule $layer]
                    if {$layer_rule ne "NULL"} {
                        dict set rule_widths $kind,[$layer_rule getId] [$layer_rule getWidth]
                    }
                }
            }
        }
    }
    if {![dict exists $rule_widths $owner,$id]} {
        error "wire shapes: no $owner layer rule $id"
    }
    return [dict get $rule_widths $owner,$id]
}

# One dbShape serves every segment, because deleting one made in Tcl
# corrupts the heap.
proc wire_shapes::segment {x1 y1 ext1 has1 x2 y2 ext2 has2 half default_half layer} {
    variable shape
    if {![info exists shape]} {
        set shape [odb::dbShape]
    }
    $shape setSegment $x1 $y1 $ext1 $has1 $x2 $y2 $ext2 $has2 $half $default_half $layer
    return [list rect [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc wire_shapes::shapes {wire} {
    variable extension
    variable exit_top
    variable block_rule
    set tech [ord::get_db_tech]
    set shapes {}
    set layer NULL
    set points 0
    set prev_x 0
    set prev_y 0
    set prev_ext 0
    set has_prev_ext 0
    set half 0
    set has_width 0
    set length [$wire length]
    set index 0
    while {$index < $length} {
        set opcode [$wire getOpcode $index]
        set operand [$wire getData $index]
        set kind [opcode $wire $index]
        incr index
        switch -- $kind {
            path - short - vwire {
                set layer [odb::dbTechLayer_getTechLayer $tech $operand]
                set points 0
                set half [expr {[$layer getWidth] >> 1}]
            }
            junction {
                lassign [junction_point $wire $operand] prev_x prev_y layer
                set prev_ext 0
                set has_prev_ext 0
                set points 0
                set half [expr {[$layer getWidth] >> 1}]
            }
            rule {
                set owner [expr {$opcode & $block_rule ? "block" : "tech"}]
                set half [expr {[rule_width $owner $operand] >> 1}]
                set has_width 1
            }
            x {
                # The first point of a path stores x and y, the others
                # only the coordinate that changes.
                set x $operand
                if {$points == 0} {
                    set opcode [$wire getOpcode $index]
                    set y [$wire getData $index]
                    incr index
                } else {
                    set y $prev_y
                }
                set ext 0
                set has_ext 0
                if {$opcode & $extension} {
                    set ext [$wire getData $index]
                    set has_ext 1
                    incr index
                }
                if {[incr points] > 1} {
                    set width $half
                    if {!$has_width && [$layer getDirection] eq "VERTICAL"} {
                        set width [expr {[$layer getWrongWayWidth] / 2}]
                    }
                    lappend shapes [segment $prev_x $prev_y $prev_ext $has_prev_ext \
                        $x $y $ext $has_ext $width $half $layer]
                }
                set prev_x $x
                set prev_y $y
                set prev_ext $ext
                set has_prev_ext $has_ext
            }
            y {
                incr points
                set y $operand
                set ext 0
                set has_ext 0
                if {$opcode & $extension} {
                    set ext [$wire getData $index]
                    set has_ext 1
                    incr index
                }
                set width $half
                if {!$has_width && [$layer getDirection] eq "HORIZONTAL"} {
                    set width [expr {[$layer getWrongWayWidth] / 2}]
                }
                lappend shapes [segment $prev_x $prev_y $prev_ext $has_prev_ext \
                    $prev_x $y $ext $has_ext $width $half $layer]
                set prev_y $y
                set prev_ext $ext
                set has_prev_ext $has_ext
            }
            colinear {
                incr points
                if {$opcode & $extension} {
                    set prev_ext $operand
                    set has_prev_ext 1
                } elseif {$has_prev_ext} {
                    set prev_ext 0
                    set has_prev_ext 0
                } elseif {$points > 1} {
                    lappend shapes [segment $prev_x $prev_y 0 0 $prev_x $prev_y 0 0 $half $half $layer]
                }
            }
            via - tech_via {
                set cut [via $wire [expr {$index - 1}]]
                if {$opcode & $exit_top} {
                    set layer [$cut getTopLayer]
                } else {
                    set layer [$cut getBottomLayer]
                }
                if {!$has_width} {
                    set half [expr {[$layer getWidth] >> 1}]
                }
                set prev_ext 0
                set has_prev_ext 0
                if {[$cut getBBox] ne "NULL"} {
                    lappend shapes [list via [$cut getName] $prev_x $prev_y]
                }
            }
            rect {
                set x1 [expr {$prev_x + $operand}]
                set y1 [expr {$prev_y + [$wire getData $index]}]
                set x2 [expr {$prev_x + [$wire getData [expr {$index + 1}]]}]
                set y2 [expr {$prev_y + [$wire getData [expr {$index + 2}]]}]
                incr index 3
                lappend shapes [list rect [$layer getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
            }
        }
    }
    return $shapes
}

# Every shape of a net, wire and special wiring alike, in one sorted list
proc wire_shapes::signature {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [shapes $wire]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set cut [$box getTechVia]
                if {$cut eq "NULL"} {
                    set cut [$box getBlockVia]
                }
                lappend shapes [list special [$swire getWireType] via [$cut getName] {*}[$box getViaXY]]
            } else {
                lappend shapes [list special [$swire getWireType] [$box getWireShapeType] \
                    rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}
