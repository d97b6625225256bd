# Scratch session of eco_route.tcl: routes the listed nets against every other wire held

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/wire_shapes.tcl
set work $::env(ECO_ROUTE_WORK)

# libraries and layout
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $work/held.def
set block [ord::get_db_block]

# nets to route
set routed [dict create]
set file [open $work/nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set routed $name 1
}
close $file

# shapes of the held wires in the main session
set main_shapes [dict create]
set file [open $work/held_shapes.txt]
while {[gets $file line] >= 0} {
    dict set main_shapes {*}$line
}
close $file

# held wiring
# Every other net becomes special and its wire becomes special wiring of
# the same shapes, so that both routers keep off it and neither moves it.
# Special boxes are COREWIRE: with NONE the detailed router would extend
# each box by half its width. A box odd in both dimensions is split in
# two, because the detailed router refuses it.
proc hold_shape {swire shape} {
    if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y
        set cut [[ord::get_db_tech] findVia $name]
        if {$cut eq "NULL"} {
            set cut [[ord::get_db_block] findVia $name]
        }
        odb::dbSBox_create $swire $cut $x $y COREWIRE
        return
    }
    lassign $shape kind name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $name]
    if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
        odb::dbSBox_create $swire $layer [expr {$x2 - 2}] $y1 $x2 $y2 COREWIRE
        return
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
}

set start [clock seconds]
set held 0
set shape_count 0
set unwired 0
set mismatched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed $name] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            incr unwired
        }
        $net setSpecial
        continue
    }
    set shapes [wire_shapes::shapes $wire]
    if {![dict exists $main_shapes $name] || [dict get $main_shapes $name] ne [lsort $shapes]} {
        lappend mismatched $name
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        hold_shape $swire $shape
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
    incr shape_count [llength $shapes]
}
if {[llength $mismatched]} {
    error "eco route: [llength $mismatched] held nets read back from the DEF with other shapes, first [lindex $mismatched 0]"
}
if {$held != [dict size $main_shapes]} {
    error "eco route: $held wired nets held here, [dict size $main_shapes] in the main session"
}
puts "eco route: $held nets held as special wiring ($shape_count shapes) in [expr {[clock seconds] - $start}] s"
if {$unwired} {
    puts "eco route: warning, $unwired nets of two or more pins outside the list have no wire and stay as they are"
}

# nets to route, as the main session gave them
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
        error "eco route: $name is not an unrouted signal net in the scratch layout"
    }
}

# global route
# The platform's layer adjustment and the level's signal and clock layers
# go in again, because the DEF does not carry them.
# The global router counts special wiring as used capacity only on supply
# nets, so the held nets pass as supply nets while it runs.
set start [clock seconds]
source $::env(FASTROUTE_TCL)
set held_types [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set held_types $net [$net getSigType]
        $net setSigType POWER
    }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion.rpt -allow_congestion -verbose
dict for {net type} $held_types {
    $net setSigType $type
}
puts "eco route: global route in [expr {[clock seconds] - $start}] s"

# detailed route
# The arguments are those of eco.tcl's detailed route, less the repair of supply vias (the
# supplies are held here). eco.tcl is an input of the released ECO stages, so it is not
# changed to share them.
set start [clock seconds]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "eco route: detailed route in [expr {[clock seconds] - $start}] s, $violations violations"

# wires of the routed nets
# The decoder does not hand its rectangle offsets to Tcl, so they are read
# from the wire's data, in the same order.
proc wire_ops {decoder wire} {
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        set kind [wire_shapes::opcode $wire $index]
        if {$kind eq "rect"} {
            lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        } elseif {$kind in {color via_color} && [$wire getData $index] != 0} {
            error "eco route: [[$wire getNet] getName] has a mask colour, which the splice does not carry"
        }
    }
    set kinds [dict create $odb::dbWireDecoder_PATH path $odb::dbWireDecoder_JUNCTION junction \
        $odb::dbWireDecoder_RULE rule $odb::dbWireDecoder_POINT point $odb::dbWireDecoder_POINT_EXT point_ext \
        $odb::dbWireDecoder_VIA via $odb::dbWireDecoder_TECH_VIA tech_via $odb::dbWireDecoder_RECT rect \
        $odb::dbWireDecoder_ITERM iterm $odb::dbWireDecoder_BTERM bterm]
    $decoder begin $wire
    set ops {}
    set rect_index 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {![dict exists $kinds $opcode]} {
            error "eco route: [[$wire getNet] getName] has a short or virtual wire, which the splice does not carry"
        }
        switch -- [dict get $kinds $opcode] {
            path {
                lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            junction {
                lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            }
            rule {
                set rule [$decoder getRule]
                lappend ops [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
            }
            point {
                lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
            }
            point_ext {
                lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
            }
            via {
                lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
            }
            tech_via {
                lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            }
            rect {
                lappend ops [list rect {*}[lindex $rects $rect_index]]
                incr rect_index
            }
            iterm {
                lappend ops [list iterm [[$decoder getITerm] getName]]
            }
            bterm {
                lappend ops [list bterm [[$decoder getBTerm] getName]]
            }
        }
    }
    return $ops
}

# One decoder serves every net, because deleting one made in Tcl corrupts
# the heap.
set decoder [odb::dbWireDecoder]
set file [open $work/routed_wires.txt w]
set vias [dict create]
set unrouted {}
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set ops [wire_ops $decoder $wire]
    foreach op $ops {
        if {[lindex $op 0] eq "via"} {
            dict set vias [lindex $op 1] 1
        }
    }
    puts $file [list net $name $ops [wire_shapes::signature $net]]
}
foreach name [dict keys $vias] {
    set boxes {}
    foreach box [[$block findVia $name] getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $file [list via $name $boxes]
}
puts $file [list violations $violations]
close $file
if {[llength $unrouted]} {
    error "eco route: [llength $unrouted] listed nets have no wire after routing, first [lindex $unrouted 0]"
}
