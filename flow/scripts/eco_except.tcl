# Names of the routed ECO layout that [frozen] must except: those eco_patch.tcl listed, less the
# nets whose wiring came out of the route exactly as it was

source $::env(FLOW_SCRIPTS)/wire_shapes.tcl
read_db $::env(ECO_EXCEPT_ODB)
set block [ord::get_db_block]

set file [open $::env(ECO_ROUTE_NETS).before]
set unchanged {}
while {[gets $file line] >= 0} {
    lassign $line name before
    set net [$block findNet $name]
    if {$net ne "NULL" && [wire_shapes::signature $net] eq $before} {
        dict set unchanged [string map {\\ ""} $name] 1
    }
}
close $file

set file [open $::env(ECO_FROZEN_EXCEPT)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set out [open $::env(ECO_FROZEN_EXCEPT) w]
set dropped 0
foreach line $lines {
    if {[regexp {^  "(.*)",$} $line -> name] && [dict exists $unchanged $name]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $out
puts "eco except: $dropped routed nets came out unchanged and are not excepted"
