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

# steps of the installed layout tool beyond OpenROAD's commands, from the tools' hooks
proc tool_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
        return
    }
    set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $file]} {
        puts "hook: $file"
        uplevel #0 [list source $file]
    }
}

# resistance of each cut layer in the technology LEF, in ohms
proc cut_resistances {lef} {
    set resistances {}
    set layer ""
    set cut 0
    set channel [open $lef]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        }
    }
    close $channel
    return $resistances
}
set cut_resistances [cut_resistances $tech_lef]

# wire values for estimates and extraction; the platform's script sets every via to a tenth of the
# technology LEF's resistance or less, which sign-off does not, so the LEF's values are put back
proc set_wire_values {} {
    source $::rc_file
    dict for {layer ohms} $::cut_resistances {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# a stage starts from the checkpoint of the one before it
proc open_stage {previous} {
    read_db $::build/$previous.odb
    read_timing_views
    read_constraints $::flow_sdc
    set_wire_values
    set_dont_use $::layout_dont_use
    tool_hook constraints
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
