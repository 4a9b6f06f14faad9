source [file join [file dirname [info script]] common.tcl]

# stages after the tree: clocks propagated, port budgets from the registers' mean arrival
proc open_clocked_stage {previous} {
    set ::clock_tree_built 1
    open_stage $previous
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::signal_layers
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# hold into the SRAMs gets 0.1 ns more than the constraints ask, in the repairing sessions only;
# the macros' hold tables rise steeply with slew, and the routed nets in front of their pins
# come out slower than the estimates
set sram_hold_margin 0.1
proc sram_hold_margin {} {
    set uncertainty [expr {0.05 + $::sram_hold_margin}]
    set pins [get_pins -of_objects [get_cells -hierarchical * -filter "is_macro == 1"] -filter "is_register_clock == 1"]
    set_clock_uncertainty -hold $uncertainty $pins
}

# options of the installed layout tool beyond OpenROAD's, set by the tools' make include
proc tool_options {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# parasitics of the routed wires for the timer; the one extraction serves both corners. Where
# the extractor refuses a layout with shorts, a stage report falls back to the global routes
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
proc extract_routed {spef {required 1}} {
    file mkdir [file dirname $spef]
    if {[catch {extract_parasitics -ext_model_file $::rcx_rules {*}[tool_options EXTRACTION_TOOL_OPTIONS]} message]} {
        if {$required} {
            error $message
        }
        puts "extraction refused ($message); timing below is estimated from the global routes"
        estimate_parasitics -global_routing
        return
    }
    write_spef $spef
    read_spef $spef
}

# setup slack kept in hand on routed wires, since sign-off extracts the slow corner with about 11%
# more resistance and capacitance than the flow's nominal rules
set routed_setup_margin 0.2

proc count_masters {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc report_stage {stage {timed 1}} {
    set block [ord::get_db_block]
    puts "$stage: [llength [$block getInsts]] instances, [count_masters sg13g2_dlygate*] delay cells,\
        [count_masters sg13g2_fill*] fill cells"
    if {!$timed} {
        return
    }
    foreach corner $::corners {
        puts [format "%s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# markers in a router's violation report; a missing report is a clean route
proc drc_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
