# Mean clock insertion of a level, added to its timing view

# Chip integration balances the comparator bank and the FEC decoder to the
# mean arrival of clk_core at our registers, and the port budgets count from
# the register nearest that mean. Liberty has groups only for the shortest
# and the longest clock tree path, so the mean goes on each clock pin as
# attributes of our own, declared with define() and in the view's time unit:
# the mean itself, midway between early and late as the SDC takes it, and
# the mean early and late arrival, which the budgets' hold and setup checks
# count from under OCV. It is measured in the session that writes the view,
# with the clock pin switching as the SDC's driver switches it, so it
# counts from the pin as the view's arcs do at that slew. Hardened blocks
# inside the level are left out, as the SDC leaves them out.
proc mean_insertion {} {
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend blocks [$master getName]
            }
        }
    }

    set attributes {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set mean [mean_clock_arrival $name]
        set early 0.0
        set late 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} {
                continue
            }
            set early [expr {$early + [get_property $pin arrival_min_rise]}]
            set late [expr {$late + [get_property $pin arrival_max_rise]}]
            incr count
        }
        if {!$count} {
            error "mean_insertion: $name reaches no register"
        }
        set early [expr {$early / $count}]
        set late [expr {$late / $count}]
        if {abs(($early + $late) / 2.0 - $mean) > 1.0} {
            error "mean_insertion: $name early $early and late $late over $count register pins miss the mean $mean"
        }
        dict set attributes $name [list mean_clock_insertion $mean mean_clock_insertion_early $early \
            mean_clock_insertion_late $late]
    }
    return $attributes
}

proc write_mean_insertion {view attributes} {
    set file [open $view]
    set lines [split [read $file] "\n"]
    close $file

    set written {}
    set declared 0
    set found {}
    foreach line $lines {
        if {!$declared && [regexp {^  (lu_table_template|type |cell)\(} $line]} {
            foreach attribute {mean_clock_insertion mean_clock_insertion_early mean_clock_insertion_late} {
                lappend written "  define($attribute, pin, float);"
            }
            set declared 1
        }
        lappend written $line
        if {[regexp {^(\s+)pin\("([^"]+)"\) \{} $line -> indent pin] && [dict exists $attributes $pin]} {
            foreach {attribute value} [dict get $attributes $pin] {
                lappend written [format "%s  %s : %.3f;" $indent $attribute $value]
            }
            lappend found $pin
        }
    }
    foreach name [dict keys $attributes] {
        if {$name ni $found} {
            error "write_mean_insertion: $view has no pin $name for the clock of that name"
        }
    }

    set file [open $view w]
    puts -nonewline $file [join $written "\n"]
    close $file
    dict for {name values} $attributes {
        puts "write_mean_insertion: $name $values in $view"
    }
}
