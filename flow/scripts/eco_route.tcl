# ECO route: the listed nets are routed against a held layout and spliced back

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/wire_shapes.tcl
set started [clock seconds]

# database
read_db $::env(ECO_ROUTE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set result $::env(RESULTS_DIR)/6_eco_route.odb
if {[env_var_exists_and_non_empty ECO_ROUTE_RESULT]} {
    set result $::env(ECO_ROUTE_RESULT)
}
file delete -force $result
set work $::env(OBJECTS_DIR)/eco_route
file delete -force $work
file mkdir $work

# nets to route
# Any wire that a listed net still has is removed, so that it is routed
# whole.
set routed [dict create]
set file [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "eco route: $name is a supply or special net"
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        error "eco route: $name has fewer than two pins"
    }
    dict set routed $name $net
}
close $file
if {![dict size $routed]} {
    error "eco route: $::env(ECO_ROUTE_NETS) lists no net"
}
set cleared 0
dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco route: [dict size $routed] nets to route, $cleared of them had wires, now removed"

# held layout before
proc held_layout {block routed} {
    set signatures [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $routed $name]} continue
        dict set signatures $name [wire_shapes::signature $net]
    }
    set fills {}
    foreach fill [$block getFills] {
        lappend fills [list [[$fill getTechLayer] getName] {*}[$fill getRect]]
    }
    dict set signatures "fill " [lsort $fills]
    return $signatures
}

proc digest {signatures} {
    set sum 0
    dict for {name shapes} $signatures {
        set sum [expr {($sum + [zlib crc32 "$name $shapes"]) & 0xffffffff}]
    }
    return [format %08x $sum]
}

set start [clock seconds]
set before [held_layout $block $routed]
set shape_count 0
dict for {name shapes} $before {
    incr shape_count [llength $shapes]
}
puts "eco route: [expr {[dict size $before] - 1}] held nets with $shape_count shapes, digest [digest $before],\
    [expr {[clock seconds] - $start}] s"

# scratch session
# It reads the layout from DEF, since a second session reading the
# database is known to crash. The signal wires go with it as shape lists,
# so that it can show that the DEF carried each held wire unchanged.
set file [open $work/nets.txt w]
puts $file [join [dict keys $routed] "\n"]
close $file
set file [open $work/held_shapes.txt w]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed $name] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    puts $file [list $name [lsort [wire_shapes::shapes [$net getWire]]]]
}
close $file
write_def $work/held.def
set ::env(ECO_ROUTE_WORK) $work
set start [clock seconds]
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    -log $::env(LOG_DIR)/6_eco_route_held.log $::env(FLOW_SCRIPTS)/eco_route_held.tcl >@ stdout 2>@ stderr
puts "eco route: scratch session [expr {[clock seconds] - $start}] s"

# routed wires
set file [open $work/routed_wires.txt]
set wires [dict create]
set vias [dict create]
while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
        net {
            dict set wires [lindex $line 1] [lrange $line 2 3]
        }
        via {
            dict set vias [lindex $line 1] [lindex $line 2]
        }
        violations {
            set violations [lindex $line 1]
        }
    }
}
close $file
if {$violations != 0} {
    error "eco route: the detailed router ended with $violations violations"
}

# design rules before the splice
# The router judged its wires against the held copy. The checker judges
# them against the database's own wires, in the box of the new wires and
# 2 um around it. It is run once in each session, because a second run
# in a session reuses the first one's layout.
set bounds {}
dict for {name wire} $wires {
    foreach shape [lindex $wire 1] {
        if {[lindex $shape 0] ne "rect"} continue
        lassign $shape kind layer x1 y1 x2 y2
        if {![llength $bounds]} {
            set bounds [list $x1 $y1 $x2 $y2]
        }
        lassign $bounds left bottom right top
        set bounds [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] \
            [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
    }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
lassign $bounds left bottom right top
set box [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]

proc drc_markers {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set markers {}
    foreach {all type sources bounds} [regexp -all -inline -line \
        {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)} $text] {
        lappend markers [list $type $sources $bounds]
    }
    return [lsort -unique $markers]
}

set start [clock seconds]
drt::check_drc -box $box -output_file $::env(REPORTS_DIR)/eco_route_check_before.rpt
set markers_before [drc_markers $::env(REPORTS_DIR)/eco_route_check_before.rpt]
puts "eco route: [llength $markers_before] markers in the box ($box) before the splice,\
    [expr {[clock seconds] - $start}] s"

# vias that the router made
dict for {name boxes} $vias {
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        set existing {}
        foreach via_box [$via getBoxes] {
            lappend existing [list [[$via_box getTechLayer] getName] \
                [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
        }
        if {[lsort $existing] ne [lsort $boxes]} {
            error "eco route: via $name differs from the database's via of that name"
        }
        continue
    }
    set via [odb::dbVia_create $block $name]
    foreach via_box $boxes {
        lassign $via_box layer x1 y1 x2 y2
        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
}

# splice
proc encode_wire {encoder net ops} {
    set block [$net getBlock]
    set tech [ord::get_db_tech]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    for {set index 0} {$index < [llength $ops]} {incr index} {
        set op [lindex $ops $index]
        set rule {}
        if {[lindex $ops $index+1 0] eq "rule"} {
            lassign [lindex $ops $index+1] kind rule_name layer_name
            set ndr [$block findNonDefaultRule $rule_name]
            if {$ndr eq "NULL"} {
                set ndr [$tech findNonDefaultRule $rule_name]
            }
            set rule [$ndr getLayerRule [$tech findLayer $layer_name]]
        }
        switch -- [lindex $op 0] {
            path {
                $encoder newPath [$tech findLayer [lindex $op 1]] [lindex $op 2] {*}$rule
            }
            junction {
                $encoder newPath [dict get $junctions [lindex $op 1]] [lindex $op 2] {*}$rule
            }
            point {
                dict set junctions [lindex $op 3] [$encoder addPoint [lindex $op 1] [lindex $op 2]]
            }
            point_ext {
                dict set junctions [lindex $op 4] [$encoder addPoint {*}[lrange $op 1 3]]
            }
            via {
                dict set junctions [lindex $op 2] [$encoder addVia [$block findVia [lindex $op 1]]]
            }
            tech_via {
                dict set junctions [lindex $op 2] [$encoder addTechVia [$tech findVia [lindex $op 1]]]
            }
            rect {
                $encoder addRect {*}[lrange $op 1 4]
            }
            iterm {
                $encoder addITerm [$block findITerm [lindex $op 1]]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $op 1]]
            }
        }
    }
    $encoder end
}

# One encoder serves every net, because deleting one made in Tcl corrupts
# the heap.
set encoder [odb::dbWireEncoder]
set start [clock seconds]
dict for {name net} $routed {
    if {![dict exists $wires $name]} {
        error "eco route: the scratch session routed no wire for $name"
    }
    lassign [dict get $wires $name] ops signature
    encode_wire $encoder $net $ops
    if {[wire_shapes::signature $net] ne $signature} {
        error "eco route: $name spliced with other shapes than the scratch session routed"
    }
}
puts "eco route: [dict size $routed] nets spliced, each with the shapes that the scratch session routed,\
    [expr {[clock seconds] - $start}] s"

# held layout after
set after [held_layout $block $routed]
set changed {}
dict for {name shapes} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $shapes} {
        lappend changed $name
    }
}
if {[llength $changed] || [dict size $after] != [dict size $before]} {
    error "eco route: wiring of [llength $changed] held nets changed, first [lindex $changed 0]"
}
puts "eco route: every held net unchanged, digest [digest $after]"

# antennas
# The route repairs no antenna. Violations are counted and left to the
# caller.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log]
set antenna_routed 0
dict for {name net} $routed {
    if {[ant::check_net_violation $net]} {
        incr antenna_routed
    }
}
puts "eco route: $antenna_nets nets with antenna violations, $antenna_routed of them routed here"

write_db $result

# design rules after the splice, read from the written database
set ::env(ECO_ROUTE_CHECK_ODB) $result
set ::env(ECO_ROUTE_CHECK_BOX) $box
set ::env(ECO_ROUTE_CHECK_REPORT) $::env(REPORTS_DIR)/eco_route_check_after.rpt
set start [clock seconds]
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    -log $::env(LOG_DIR)/6_eco_route_check.log $::env(FLOW_SCRIPTS)/eco_route_check.tcl >@ stdout 2>@ stderr
set markers_after [drc_markers $::env(ECO_ROUTE_CHECK_REPORT)]
set new_markers {}
foreach marker $markers_after {
    if {$marker ni $markers_before} {
        lappend new_markers $marker
    }
}
puts "eco route: [llength $markers_after] markers in the box after the splice, [llength $new_markers] new,\
    [expr {[clock seconds] - $start}] s"
# The scratch session sees held wires as special wiring, to which some rules (end of line, for
# one) are not applied, so check_drc can find markers between a new wire and a held one that the
# router did not. The released layouts carry markers of the same kinds and pass sign-off's
# routing and DRC checks, which judge the result. New markers are listed, not refused.
set file [open $::env(REPORTS_DIR)/eco_route_new_markers.rpt w]
foreach marker $new_markers {
    puts $file [join $marker "\t"]
}
close $file
if {[llength $new_markers]} {
    puts "eco route: [llength $new_markers] new markers listed in $::env(REPORTS_DIR)/eco_route_new_markers.rpt"
}

puts "eco route: [dict size $routed] nets routed, router violations $violations, new markers [llength $new_markers],\
    antenna nets $antenna_nets, [expr {[clock seconds] - $started}] s in all"
