# Clock trunk rule for the detailed router

# The trunk nets carry a rule of 0.072 um on M4 and M5 from the tree
# (clock_trunk.tcl), a width that the layers' width table (0.024, 0.12,
# 0.216 um and up) does not hold; the router tapers it at every pin, and the
# shapes left there are not rectangles, which M4 and M5 forbid. In
# top-route-8 such "Rect Only" markers were the router's only violations
# from its fifth pass on, and it took 13 minutes a pass without removing
# them. The trunk rides on M6 (resistance-aware global route) and uses M4
# and M5 only down to its pins, so for the detailed router the rule keeps
# the default width there, with the spacing still doubled, and the wide
# wires on M6 and M7.
set block [ord::get_db_block]
create_ndr -name clock_trunk_route \
    -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.096 M7 0.096} \
    -spacing {M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_count 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        assign_ndr -ndr clock_trunk_route -net [$net getName]
        incr trunk_count
    }
}
if {!$trunk_count} {
    error "trunk rule: no net carries the clock_trunk rule"
}
puts "Trunk rule: $trunk_count trunk nets at the default width on M4 and M5 for the detailed router"
