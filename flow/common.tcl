source [file join [file dirname [info script]] settings.tcl]

proc read_timing_views {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# a query in the constraints that finds nothing stops the flow, unless it says -quiet
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# a stage starts from the checkpoint of the one before it
proc open_stage {previous} {
    read_db $::build/$previous.odb
    read_timing_views
    read_constraints $::flow_sdc
    source $::rc_file
    set_dont_use $::layout_dont_use
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    write_verilog $::build/$stage.v
}

# every supply pin of every cell on its rail
proc check_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                incr open
                if {$open <= 10} {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on its rail"
                }
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins unconnected"
    }
}

# every endpoint timed
proc check_constrained {} {
    with_output_to_variable report {check_setup -unconstrained_endpoints}
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count] && $count > 0} {
        check_setup -verbose -unconstrained_endpoints
        error "constraints: $count unconstrained endpoints"
    }
}
