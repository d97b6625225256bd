# Functional ECO: the patch that eco_cones.py found, applied to a routed database

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_ODB)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "eco patch: no cell $name"
    }
    return $found
}

proc new_inst {cell name} {
    if {[$::block findInst $name] ne "NULL"} {
        error "eco patch: $name is taken"
    }
    set inst [odb::dbInst_create $::block [master $cell] $name]
    lappend ::new_insts $inst
    return $inst
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::new_nets $name
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco patch: no pin $pin on [$inst getName]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name [$inst getName]
        if {![string match "${::prefix}_*" $name]} {
            set name "${::prefix}_$name"
        }
        set net [new_net "${name}_$pin"]
        $iterm connect $net
    }
    return $net
}

# The database keeps the netlist's names with their brackets escaped.
proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco patch: the database has no $name"
    }
    return $inst
}

# Net of the patched netlist in the database
set new_insts {}
set new_nets {}
set touched {}
proc db_net {name} {
    if {[info exists ::resolved($name)]} {
        return $::resolved($name)
    }
    if {![dict exists $::eco_sources $name]} {
        error "eco patch: no source for $name"
    }
    lassign [dict get $::eco_sources $name] kind inst pin
    switch $kind {
        copied {
            set net [output_net [find_inst "${::prefix}_[string trim $inst _]"] $pin]
        }
        released - cell {
            set net [output_net [find_inst $inst] $pin]
        }
        inverted_released {
            set driven [output_net [find_inst $inst] $pin]
            set inverter [new_inst INVx1_ASAP7_75t_R "${::prefix}_inv[llength $::new_insts]"]
            [$inverter findITerm A] connect $driven
            set net [new_net "${::prefix}_inverted_[$driven getName]"]
            [$inverter findITerm Y] connect $net
            dict set ::touched [$driven getName] 1
        }
        port {
            set net [[$::block findBTerm $inst] getNet]
        }
        const {
            set cell [expr {$inst eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [new_inst $cell "${::prefix}_tie[llength $::new_insts]"]
            set net [new_net "${::prefix}_const$inst[llength $::new_insts]"]
            [$tie findITerm [expr {$inst eq "1" ? "H" : "L"}]] connect $net
        }
        default {
            error "eco patch: source kind $kind of $name"
        }
    }
    set ::resolved($name) $net
    return $net
}

# new registers, as scan flops
set enable_net [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach {name cell} $eco_new_registers {
    if {![regsub {^DFFHQN} $cell SDFH scan_cell]} {
        error "eco patch: new register $name is a $cell"
    }
    set flop [new_inst $scan_cell [string map {[ \\[ ] \\]} $name]]
    [$flop findITerm SE] connect $enable_net
    lappend new_flops $flop
}

# copied gates
# A net of the patched netlist can pass through buffers that are not copied, so a copied gate's
# output net is named after the gate, and every gate is made before any is connected.
foreach {name cell pins} $eco_copied {
    new_inst $cell "${prefix}_[string trim $name _]"
}
foreach {name cell pins} $eco_copied {
    set inst [find_inst "${prefix}_[string trim $name _]"]
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [db_net $net]
        }
    }
}

# changed sinks move to their new nets; the clock pins of new flops wait for placement
set old_nets {}
set clock_pins {}
foreach {inst pin net} $eco_sinks {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$pin eq "CLK"} {
        lappend clock_pins $iterm
        continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [db_net $net]
}

# Gates that drove only the old sinks
# Every combinational cell whose outputs drive nothing is removed, and the nets it read are
# looked at again, down to registers, ports and cells that still drive something.
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set busy 1
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$driver getName] [$master getName] $name]
    odb::dbInst_destroy $driver
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set touched $input 1
        lappend queue $input
    }
}
puts "eco patch: [llength $new_insts] cells added, [llength $removed] removed"

# Placement
# Each new cell starts at the median place of the placed cells it connects to (nets of up to 16 pins),
# away from the clk_core riser in the centre channel. Fillers are removed around those places
# only, every start cell is locked, and detailed placement puts the new cells in the free sites.
proc box_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [box_centre $neighbour] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Each new cell goes to the nearest point outside the tiles and their keep-outs (a channel, a
# strip or a margin) and outside the column of the clk_core riser in the centre channel.
set keep_out [expr {int($::env(ECO_KEEP_OUT_UM) * $units)}]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tiles [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
}
set riser [find_inst clk_riser_1]
lassign [box_centre $riser] riser_x riser_y
set riser_clear [expr {int($::env(ECO_RISER_CLEAR_UM) * $units)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

proc legal {x y} {
    if {abs($x - $::riser_x) < $::riser_clear} {
        return 0
    }
    foreach tile $::tiles {
        lassign $tile x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

proc escapes {x y} {
    set points {}
    foreach tile $::tiles {
        lassign $tile x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend points [list [expr {$x0 - $::site}] $y] [list [expr {$x1 + $::site}] $y] \
                [list $x [expr {$y0 - $::site}]] [list $x [expr {$y1 + $::site}]]
        }
    }
    if {abs($x - $::riser_x) < $::riser_clear} {
        lappend points [list [expr {$::riser_x - $::riser_clear - $::site}] $y] \
            [list [expr {$::riser_x + $::riser_clear + $::site}] $y]
    }
    return $points
}

proc nearest_legal {x y} {
    set candidates [list [list $x $y]]
    for {set round 0} {$round < 3} {incr round} {
        foreach point $candidates {
            lappend candidates {*}[escapes {*}$point]
        }
        set candidates [lsort -unique $candidates]
    }
    set best {}
    foreach point $candidates {
        lassign $point px py
        if {![legal $px $py]} continue
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $d < $best_distance} {
            set best $point
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco patch: no free place near [expr {$x / double($::units)}] [expr {$y / double($::units)}]"
    }
    return $best
}

set unplaced $new_insts
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set point [centre $inst]
        if {![llength $point]} {
            lappend waiting $inst
            continue
        }
        lassign [nearest_legal {*}$point] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "eco patch: [llength $unplaced] new cells have no placed neighbour"
}

# fillers and decaps around the new cells
set margin [expr {int($::env(ECO_FILL_MARGIN_UM) * $units)}]
set xs {}
set ys {}
foreach inst $new_insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
lassign $window window_x0 window_y0 window_x1 window_y1
set fillers_removed {}
foreach inst [$block getInsts] {
    if {![string match FILL* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1 || [$box yMax] <= $window_y0 || [$box yMin] >= $window_y1} continue
    lappend fillers_removed [$inst getName]
    odb::dbInst_destroy $inst
}
puts [format "eco patch: %d fillers and decaps removed in (%.1f %.1f) (%.1f %.1f)" [llength $fillers_removed] \
    {*}[lmap value $window { expr {$value / double($units)} }]]

# a blockage keeps the riser's column free while the new cells are legalised
set die [$block getDieArea]
set riser_blockage [odb::dbBlockage_create $block [expr {int($riser_x - $riser_clear)}] [$die yMin] \
    [expr {int($riser_x + $riser_clear)}] [$die yMax]]
set status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT_UM)
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
odb::dbBlockage_destroy $riser_blockage
check_placement -verbose

# Clock and scan of the new flops
# Each new flop takes the clock net of the nearest start flop of the same clock domain, a leaf
# of the clk_core tree in the north strip. The new flops join the scan chain of the nearest start
# flop that has a successor, right behind it, in the order of a walk from flop to nearest flop.
proc distance {a b} {
    lassign [box_centre $a] ax ay
    lassign [box_centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set start_flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $::env(ECO_CLOCK_FLOPS) [$inst getName]]} {
        lappend start_flops $inst
    }
}

proc nearest {inst candidates} {
    set best ""
    foreach other $candidates {
        set d [distance $inst $other]
        if {$best eq "" || $d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    return $best
}

foreach iterm $clock_pins {
    set flop [$iterm getInst]
    set leaf [nearest $flop $start_flops]
    set net [[$leaf findITerm CLK] getNet]
    $iterm connect $net
    dict set touched [$net getName] 1
    puts "eco patch: [$flop getName] clocked from [$net getName], as [$leaf getName]"
}

if {[llength $new_flops]} {
    set linked {}
    foreach flop $start_flops {
        set successor ""
        foreach load [[[$flop findITerm QN] getNet] getITerms] {
            if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
                set successor $load
            }
        }
        if {$successor ne ""} {
            lappend linked $flop
        }
    }
    set after [nearest [lindex $new_flops 0] $linked]
    set successor ""
    foreach load [[[$after findITerm QN] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
            set successor $load
        }
    }
    set order {}
    set left $new_flops
    set current $after
    while {[llength $left]} {
        set next [nearest $current $left]
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        set current $next
    }
    dict set touched [[[$after findITerm QN] getNet] getName] 1
    $successor disconnect
    set previous $after
    foreach flop $order {
        [$flop findITerm SI] connect [output_net $previous QN]
        set previous $flop
    }
    $successor connect [output_net $previous QN]
    puts "eco patch: [llength $order] flops in the chain after [$after getName], before [[$successor getInst] getName]"
}

# fill, supplies and the nets to route
filler_placement $::env(FILL_CELLS)
global_connect

set route {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set route [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set route $name 1
    }
}
set changed_nets [dict size $route]

# Wires over the new cells' pins are routed again too (eco_blocking.py).
set boxes_file [file rootname $::env(ECO_ROUTE_NETS)]_boxes.txt
set out [open $boxes_file w]
foreach inst $new_insts {
    set box [$inst getBBox]
    puts $out "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
set def_file [file rootname $::env(ECO_ROUTE_NETS)]_placed.def
write_def $def_file
set blocking_file [file rootname $::env(ECO_ROUTE_NETS)]_blocking.txt
puts [exec python3 $::env(FLOW_SCRIPTS)/eco_blocking.py --def $def_file --boxes $boxes_file --out $blocking_file]
file delete $def_file
set file [open $blocking_file]
foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco patch: no net $name in the database"
    }
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set route $name 1
    }
}
close $file
puts "eco patch: [expr {[dict size $route] - $changed_nets}] nets with wires over new cells routed again"
# The wires of the nets to route go. Their shapes are kept, so that a net whose new route comes
# out the same is not listed as changed (eco_except.tcl).
source $::env(FLOW_SCRIPTS)/wire_shapes.tcl
set out [open $::env(ECO_ROUTE_NETS).before w]
foreach name [dict keys $route] {
    set net [$block findNet $name]
    puts $out [list $name [wire_shapes::signature $net]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $out

set out [open $::env(ECO_ROUTE_NETS) w]
puts $out [join [lsort [dict keys $route]] "\n"]
close $out
set out [open $::env(ECO_REMOVED) w]
foreach entry $removed {
    puts $out [join $entry "\t"]
}
close $out
puts "eco patch: [dict size $route] nets to route, [llength $new_nets] of them new"

# Names that sign-off's frozen check must except, as it prints them: removed cells and their
# nets, the new flops (clock-tree leaves) and every net that is routed again
set names {}
foreach entry $removed {
    lappend names [lindex $entry 0] [lindex $entry 2]
}
foreach flop $new_flops {
    lappend names [$flop getName]
}
lappend names {*}[dict keys $route]
set names [lsort -unique [lmap name $names { string map {\\ ""} $name }]]
set out [open $::env(ECO_FROZEN_EXCEPT) w]
puts $out "# Written by flow/scripts/eco_patch.tcl: what ECO 1 changes in the released top, for \[frozen\]"
puts $out "\[frozen\]"
puts $out "except = \["
foreach name $names {
    puts $out "  \"$name\","
}
puts $out "\]"
close $out
write_db $::env(ECO_OUT_ODB)
