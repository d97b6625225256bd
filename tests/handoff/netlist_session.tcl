# A level's hand-off netlist and SPEF at one corner, timed as sign-off times it

source [file dirname [info script]]/common.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out [open $::env(HANDOFF_OUT) w]

# The top's tiles come in as their hand-off LEF and their late and early
# Liberty views.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_cell_libraries $corner
foreach view $::env(HANDOFF_BLOCK_VIEWS) {
    if {[string match *.lef $view]} {
        read_lef $view
    } elseif {[string match *_early.lib $view]} {
        read_liberty -min $view
    } else {
        read_liberty -max $view
    }
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $level
foreach port [concat [all_inputs] [all_outputs]] {
    puts $out "netlist_pin [get_full_name $port] [get_property $port direction]"
}

# Drivers without wires are normal where nothing is loaded (unread inputs,
# unused tile outputs, the clock tree's dummy loads). A SPEF of another
# netlist, or one cut short, leaves loaded drivers unannotated too.
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report"
}
set loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL" || $pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded [get_full_name $pin]
    }
}
set nets [llength [get_nets *]]
puts $out "annotation $unannotated [llength $loaded] $nets"
if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers without parasitics of $unannotated unannotated, $nets nets, first [lindex $loaded 0]"
}

# functional constraints as sign-off reads them
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)
foreach clock [all_clocks] {
    puts $out "mean_arrival [get_name $clock] [mean_clock_arrival [get_name $clock]]"
}

# bounds that the view cannot carry, then the same inputs as the view times them
foreach name $::env(HANDOFF_BOUND_INPUTS) {
    puts $out "bound $name [dict get [port_slacks [get_ports $name]] max]"
}
drop_bounds

write_port_slacks $out
close $out
puts "HANDOFF NETLIST $level $corner read"
