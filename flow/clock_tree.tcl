# the clock tree on the routed database, for the balancing and trimming stages: its cells, the sinks
# below each, their arrivals, and the routing of resized cells

# the tree below a clock port: each cell's driver, its loads in the tree and its sinks
proc read_tree {port} {
    set ::tree_driver [dict create]
    set ::tree_loads [dict create]
    set ::tree_sinks [dict create]
    set ::sink_pins {}
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    set nets [list [list $root ""]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net driver
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [get_pins [$iterm getName]]
            if {[$inst isBlock] || [get_property $pin is_register_clock]} {
                dict lappend ::tree_sinks $driver $pin
                lappend ::sink_pins $pin
                continue
            }
            dict set ::tree_driver $inst $driver
            dict lappend ::tree_loads $driver $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] $inst]
                }
            }
        }
    }
}

# every sink below a cell of the tree
proc sinks_below {inst} {
    set pins {}
    if {[dict exists $::tree_sinks $inst]} {
        set pins [dict get $::tree_sinks $inst]
    }
    if {[dict exists $::tree_loads $inst]} {
        foreach load [dict get $::tree_loads $inst] {
            lappend pins {*}[sinks_below $load]
        }
    }
    return $pins
}

# the cells from a sink's driver up to the port
proc path_to {pin} {
    set path {}
    set inst [dict get $::sink_driver $pin]
    while {$inst ne ""} {
        lappend path $inst
        set inst [dict get $::tree_driver $inst]
    }
    return $path
}

proc update_arrivals {pins} {
    foreach pin $pins {
        dict set ::arrivals $pin [get_property $pin arrival_max_rise]
    }
}

proc extremes {} {
    set early ""
    set late ""
    dict for {pin arrival} $::arrivals {
        if {$early eq "" || $arrival < $early_time} {
            set early $pin
            set early_time $arrival
        }
        if {$late eq "" || $arrival > $late_time} {
            set late $pin
            set late_time $arrival
        }
    }
    list $early $early_time $late $late_time
}

proc slew_within {pins} {
    foreach pin $pins {
        if {[get_property $pin slew_max] > $::tree_slew_limit} {
            return 0
        }
    }
    return 1
}

# only the resized cells move, the rest held in place; their nets are routed again
proc reroute_resized {changed stage} {
    if {![llength $changed]} return
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $changed {
        $inst setPlacementStatus PLACED
    }

    # Decap cells give way to a changed cell: those within twice its width, in its row and the
    # rows beside, are removed, since the decap stage fills most free sites and a grown buffer
    # was otherwise legalized up to 80 um away. Removing a decap cell leaves no wire to mend.
    set decaps [dict create]
    foreach other [$block getInsts] {
        if {[string match sg13g2_decap_* [[$other getMaster] getName]]} {
            set near [$other getBBox]
            dict lappend decaps [$near yMin] [list $other [$near xMin] [$near xMax]]
        }
    }
    set removed 0
    foreach inst $changed {
        set box [$inst getBBox]
        set reach [expr {2 * ([$box xMax] - [$box xMin])}]
        set height [expr {[$box yMax] - [$box yMin]}]
        foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
            if {![dict exists $decaps $y]} continue
            set kept {}
            foreach item [dict get $decaps $y] {
                lassign $item other x0 x1
                if {$x1 > [$box xMin] - $reach && $x0 < [$box xMax] + $reach} {
                    odb::dbInst_destroy $other
                    incr removed
                } else {
                    lappend kept $item
                }
            }
            dict set decaps $y $kept
        }
    }
    puts "$stage: $removed decap cells removed beside [llength $changed] changed cells"
    global_route -start_incremental
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    set report $::build/reports/${stage}_drc.rpt
    file delete $report
    detailed_route -output_drc $report -verbose 1
    puts "$stage: [drc_markers $report] violations left"
}

# each clock's sinks and the spread of their arrivals, on the parasitics last read
proc report_tree_spread {label} {
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {![llength $sources]} continue
        read_tree [get_name [lindex $sources 0]]
        set ::arrivals [dict create]
        update_arrivals $::sink_pins
        lassign [extremes] early early_time late late_time
        puts [format "$label, %d sinks from %.4f to %.4f ns, spread %.4f ns" [get_name $clock] \
            [llength $::sink_pins] $early_time $late_time [expr {$late_time - $early_time}]]
    }
}

# A clock change may not take setup slack below the floor set at the start of a pass: the slack
# then, or the margin kept at sign-off's capacitance, whichever is lower. The passes time every
# corner with the slow corner's capacitance factor, as sign-off times setup; a change that delays a
# tree's launching registers or hastens its capturing ones can cost a path more than it gains
proc set_setup_floor {} {
    set ::setup_floor [expr {min([worst_slack -max], $::signoff_setup_margin)}]
}

proc keeps_setup {} {
    expr {[worst_slack -max] >= $::setup_floor}
}
