# clk_core trunk along the south strip, before the tree builder

# The stock tree over a 1 mm by 130 um die spread the top's registers over
# 500 ps. We build the plan's binary trunk by hand instead: a root buffer at
# the pin, then 2, 4, 8 and 16 branch points along the south strip, with a
# repeater every two tile pitches, so that every tap sees the same wire and the same
# number of stages. Tap t drives tile t's clock pin and the top's registers in
# tile t's column. The tree builder then works below the taps only, and its
# latency balancing delays the top's registers to the tiles' own insertion.
# ORFS sources a hook inside a procedure, so what the procedures below share
# is global.
global block buffer_master trunk_y pitch tile_pins taps
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set row_height [$buffer_master getHeight]

# tiles from west to east, with their clock pins
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 16} {
    error "clock trunk: found [llength $tiles] tiles, expected 16"
}
set tile_pins {}
foreach tile $tiles {
    set box [[$tile findITerm clk_core] getBBox]
    lappend tile_pins [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pitch [expr {[lindex $tile_pins 1] - [lindex $tile_pins 0]}]

# The trunk runs on the second row of the south strip, clear of the rails'
# edge rows.
set trunk_y [expr {[$core yMin] + $row_height}]

proc trunk_buffer {name x input_net} {
    global block buffer_master trunk_y
    set inst [odb::dbInst_create $block $buffer_master $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation [expr {int($x) - [$buffer_master getWidth] / 2}] $trunk_y
    $inst setPlacementStatus PLACED
    return $output_net
}

# Repeaters from x_from to x_to, one every two tile pitches, the last at x_to
proc trunk_run {name x_from x_to input_net} {
    global pitch
    set steps [expr {max(1, int(round(abs($x_to - $x_from) / (2.0 * $pitch))))}]
    set net $input_net
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x_from + ($x_to - $x_from) * $step / double($steps)}]
        set net [trunk_buffer ${name}_$step $x $net]
    }
    return $net
}

# root beside the pin
set port_net [$block findNet clk_core]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set sinks [$port_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
set root_net [trunk_buffer clk_trunk_root $root_x $port_net]

# branch points: level 1 at the middle of each half of the row, down to
# level 4 at each tile's clock pin
proc branch {level first count x_from net} {
    global tile_pins taps
    set x [expr {([lindex $tile_pins $first] + [lindex $tile_pins [expr {$first + $count - 1}]]) / 2.0}]
    set net [trunk_run clk_trunk_${level}_$first $x_from $x $net]
    if {$count == 1} {
        lappend taps $net
        return
    }
    set half [expr {$count / 2}]
    branch [expr {$level + 1}] $first $half $x $net
    branch [expr {$level + 1}] [expr {$first + $half}] $half $x $net
}
set taps {}
branch 1 0 8 $root_x $root_net
branch 1 8 8 $root_x $root_net

# sinks to the tap of their column
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set column [expr {int(round(($x - [lindex $tile_pins 0]) / double($pitch)))}]
    set column [expr {min(15, max(0, $column))}]
    $iterm connect [lindex $taps $column]
}

# The tree builder works on the tap nets, the gated nets below them and hclk.
set tree_nets [lmap net $taps {$net getName}]
foreach net [$block getNets] {
    if {[string match *u_clock_gate.clk_out [$net getName]]} {
        lappend tree_nets [$net getName]
    }
}
lappend tree_nets hclk
# The names go over as one plain string, since the database names keep their
# escaped brackets.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]

detailed_placement
