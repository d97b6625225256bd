# Top registers delayed to the tiles' register arrival, after the tree

# Below each trunk tap the tree builder gives the tile's clock pin and the
# top's registers their own branches, but it leaves them unbalanced: the
# tile's registers see the tap plus the tile's own insertion (its view's
# clock tree path), while the top's registers see the tap plus a short
# subtree. So each tile's pin goes straight on its tap, the tiles that the
# trunk reaches early are delayed to the latest, and every other branch of a
# tap gets a chain of delay buffers that brings its registers' mean arrival
# at the slow corner to its tile's.
# ORFS sources a hook inside a procedure, so what the procedures below share
# is global.
global block delay_master tile_nets
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# the tile's insertion at the slow corner, from its view (ps)
set tile_insertion ""
foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *rxeq_tile_slow.lib $lib]} {
        set text [read [set file [open $lib]]]
        close $file
        regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
            $text -> tile_insertion
    }
}
if {$tile_insertion eq ""} {
    error "clock balance: no max_clock_tree_path in the tile's slow view"
}

# tiles from west to east, as the trunk numbers its taps
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]

set ::clock_tree_built 1
source $::env(LEVEL_SDC)

proc slow_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk_core slow]} {
        error "clock balance: no slow clk_core arrival at [get_full_name $pin]"
    }
    return [expr {[dict get $times clk_core slow] * 1e12}]
}

proc driver_input {net} {
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                set input [$driver findITerm CLK]
            }
            return $input
        }
    }
    return NULL
}
# Each tile's clock pin straight on its tap. The tree builder gives the tile
# and the DAC bank's clock gate a two-buffer branch, which only adds latency
# to the longest path.
foreach tile $tiles {
    set iterm [$tile findITerm clk_core]
    set net [$iterm getNet]
    for {set step 0} {$step < 6 && ![string match clk_trunk_4_*_out [$net getName]]} {incr step} {
        set net [[driver_input $net] getNet]
    }
    $iterm disconnect
    $iterm connect $net
}

# Nets from each tap down to its tile's clock pin. A delay chain must stay
# off them, or it delays the tile too.
set tile_nets {}
foreach tile $tiles {
    set iterm [$tile findITerm clk_core]
    for {set step 0} {$step < 12 && $iterm ne "NULL"} {incr step} {
        set net [$iterm getNet]
        dict set tile_nets [$net getName] 1
        if {[string match clk_trunk_4_*_out [$net getName]]} {
            break
        }
        set iterm [driver_input $net]
    }
}

# The load on a tile's path that leads to a clock pin, or NULL when the pin
# is behind no tap
proc tap_load {iterm} {
    global tile_nets
    for {set step 0} {$step < 12 && $iterm ne "NULL"} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        if {[dict exists $tile_nets [$net getName]]} {
            return $iterm
        }
        set iterm [driver_input $net]
    }
    return NULL
}

# The tap above a net on a tile's path
proc tap_column {net} {
    for {set step 0} {$step < 12 && $net ne "NULL"} {incr step} {
        if {[regexp {^clk_trunk_4_([0-9]+)_} [$net getName] -> column]} {
            return $column
        }
        set net [[driver_input $net] getNet]
    }
    error "clock balance: no tap above [$net getName]"
}

proc add_delay {load count round} {
    global block delay_master
    set net [$load getNet]
    set inst [$load getInst]
    set location [$inst getLocation]
    for {set index 0} {$index < $count} {incr index} {
        set name clk_balance_${round}_[$inst getId]_$index
        set buffer [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $load disconnect
    $load connect $net
}

set stage_delay 18.0

# Tiles whose pin the trunk reaches early get a delay chain in front of the
# pin, so that every tile sees the latest tap's arrival.
estimate_parasitics -placement
sta::worst_slack_cmd max
set tile_arrivals {}
foreach tile $tiles {
    dict set tile_arrivals $tile [slow_arrival [get_pins [$tile getName]/clk_core]]
}
set latest [tcl::mathfunc::max {*}[dict values $tile_arrivals]]
dict for {tile arrival} $tile_arrivals {
    set count [expr {int(round(($latest - $arrival) / $stage_delay))}]
    puts [format "clock balance: %-10s pin at %6.1f ps, latest %6.1f ps, %d buffers" \
        [$tile getName] $arrival $latest [expr {max(0, $count)}]]
    if {$count > 0} {
        add_delay [$tile findITerm clk_core] $count 0
    }
}
detailed_placement

# Two rounds, the second for what the first left
foreach round {1 2} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set load [tap_load [sta::sta_to_db_pin $pin]]
        if {$load eq "NULL"} {
            continue
        }
        dict lappend sums $load [slow_arrival $pin]
    }
    set moves 0
    dict for {load arrivals} $sums {
        set column [tap_column [$load getNet]]
        set tile_clock [get_pins [[lindex $tiles $column] getName]/clk_core]
        set target [expr {[slow_arrival $tile_clock] + $tile_insertion}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set count [expr {int(round(($target - $mean) / $stage_delay))}]
        puts [format "clock balance %d: %-40s %4d registers, mean %6.1f ps, target %6.1f ps, %d buffers" \
            $round [[$load getInst] getName] [llength $arrivals] $mean $target [expr {max(0, $count)}]]
        if {$count > 0} {
            add_delay $load $count $round
            incr moves $count
        }
    }
    detailed_placement
    if {$moves == 0} {
        break
    }
}
estimate_parasitics -placement
