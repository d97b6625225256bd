# One instance of a level from its hand-off LEF and Liberty, timed against the budgets of its SDC

source [file dirname [info script]]/common.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
set out [open $::env(HANDOFF_OUT) w]

# LEF abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "the LEF has no macro $level"
}
if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
    fail "$level in the LEF is [$master getType] of [$master getWidth] by [$master getHeight] units, not a block with an outline"
}

set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        fail "LEF pin $name has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                fail "LEF supply pin $name has a shape on [[$box getTechLayer] getName], not on $supply_layer"
            }
        }
        dict set supplies [$mterm getSigType] $name
        puts $out "supply $name [$mterm getSigType] $supply_layer [llength $boxes]"
    } else {
        puts $out "lef_pin $name [string tolower [$mterm getIoType]]"
    }
}
if {[dict size $supplies] != 2} {
    fail "the LEF has supply pins [dict values $supplies], one power and one ground expected"
}

# Every routing layer up to the supply layer must be closed to the router.
set obstructed {}
foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
}
set highest [[[ord::get_db] getTech] findLayer $supply_layer]
for {set level_number 1} {$level_number <= [$highest getRoutingLevel]} {incr level_number} {
    set layer [[[ord::get_db] getTech] findRoutingLayer $level_number]
    if {![dict exists $obstructed [$layer getName]]} {
        fail "the LEF has no obstruction on [$layer getName]"
    }
}
puts $out "obstructions [lsort [dict keys $obstructed]]"

# Liberty views
# Chip integration reads the late view for setup and the early view for
# hold, each with the kit's cells of the same corner.
read_cell_libraries $corner
read_liberty -max $::env(HANDOFF_LIB)
read_liberty -min $::env(HANDOFF_LIB_EARLY)
foreach {label path} [list lib_pin $::env(HANDOFF_LIB) early_lib_pin $::env(HANDOFF_LIB_EARLY)] {
    set file [open $path]
    set found [regexp {library\s*\(\s*"?([^\s")]+)"?\s*\)} [read $file 4096] -> library]
    close $file
    if {!$found} {
        fail "$path is no Liberty library"
    }
    set cells [get_lib_cells -quiet $library/$level]
    if {[llength $cells] != 1} {
        fail "[llength $cells] Liberty cells named $level in $path, one expected"
    }
    set lib_pins {}
    foreach port [get_lib_pins -of_objects $cells] {
        dict set lib_pins [get_full_name $port] [get_property $port direction]
    }
    dict for {name direction} $lib_pins {
        # A bus is listed beside its bits.
        if {![dict size [dict filter $lib_pins key "$name\\\[*"]]} {
            puts $out "$label $name $direction"
        }
    }
}

# The view carries the mean clock insertion on each clock pin, midway and
# early and late.
set file [open $::env(HANDOFF_LIB)]
set text [read $file]
close $file
set number {([-0-9.eE+]+)}
set means {}
foreach {match pin mean early late} [regexp -all -inline [join [list {pin\("([^"]+)"\) \{\s*} \
    "mean_clock_insertion : $number;\\s*" "mean_clock_insertion_early : $number;\\s*" \
    "mean_clock_insertion_late : $number;"] ""] $text] {
    dict set means $pin [dict create mean $mean early $early late $late]
    puts $out "mean_insertion $pin $mean $early $late"
}
if {![dict size $means]} {
    fail "the Liberty view has no mean_clock_insertion"
}

# wrapper netlist around one instance
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {$bit ne "" && (![dict exists $widths $name] || $bit + 1 > [dict get $widths $name])} {
        dict set widths $name [expr {$bit + 1}]
    }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $widths $name]} {
        set range "\[[expr {[dict get $widths $name] - 1}]:0\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
set wrapper [file rootname $::env(HANDOFF_OUT)]_wrapper.v
set file [open $wrapper w]
puts $file "module handoff_wrapper ([join [dict keys $directions] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $level u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_wrapper

# budgets of the SDC
# The hand-off SDC counts each budget from a register pin inside the block
# near the mean clock arrival, and takes that pin's late arrival for the
# setup checks and its early one for hold, at inputs and outputs alike. The register is inside the view
# here, so the budget counts from the block's clock pin plus the view's mean
# insertion instead, late or early as the check takes it. An input delay
# grows by it and an output delay shrinks by it.
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] "\n"]
close $file
set command ""
set moved 0
foreach line $lines {
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} {
        continue
    }
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#" || [string match "current_design *" $command]} {
        set command ""
        continue
    }
    if {[regexp {^set_(input|output)_delay ([-0-9.eE+]+) (.*-reference_pin )\[get_pins \{[^\}]*\}\](.*)$} \
            $command -> kind delay before after]} {
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
            fail "no clock in: $command"
        }
        set pin [get_full_name [get_property [get_clocks $clock] sources]]
        if {![dict exists $means $pin]} {
            fail "the Liberty view has no mean_clock_insertion on $pin"
        }
        if {[string match "* -max *" " $before "]} {
            set side late
        } elseif {[string match "* -min *" " $before "]} {
            set side early
        } else {
            fail "a budget for both checks at once: $command"
        }
        set insertion [dict get $means $pin $side]
        set delay [expr {$kind eq "input" ? $delay + $insertion : $delay - $insertion}]
        set command "set_${kind}_delay $delay ${before}\[get_pins u_block/$pin\]$after"
        incr moved
    }
    eval $command
    set command ""
}
puts $out "budgets_moved $moved"
drop_bounds

write_port_slacks $out
close $out
puts "HANDOFF VIEW $level $corner read"
