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

# hold at the fast corner is judged on the capacitance that sign-off extracts there, 0.88 times the
# nominal extraction's, since lighter wires make the data paths faster; the slow corner keeps the
# nominal extraction and the setup margin below
set fast_capacitance_factor 0.88
set scale_spef_script [file join [file dirname [info script]] scale_spef.py]
proc read_fast_parasitics {spef} {
    set fast [file rootname $spef]_fast.spef
    exec python3 $::scale_spef_script $spef $fast --capacitance $::fast_capacitance_factor
    read_spef -corner fast $fast
}

# the slow corner judged on the capacitance that sign-off extracts there, 1.12 times the nominal
# extraction's, where the clock tree's last passes and the ECO's own repair time it
set slow_capacitance_factor 1.12
proc read_slow_parasitics {spef} {
    set slow [file rootname $spef]_slow.spef
    exec python3 $::scale_spef_script $spef $slow --capacitance $::slow_capacitance_factor
    read_spef -corner slow $slow
}

# setup slack kept in hand on routed wires, since sign-off's extraction gives the worst paths about
# 3% more delay than the flow's nominal one (0.22 ns on a path of 6.8 ns)
set routed_setup_margin 0.25

# setup slack kept in hand at the slow corner with sign-off's capacitance: there the flow reads the
# band A smoothing paths about 0.08 ns worse than sign-off (run 49: -0.148 against -0.071 ns)
set signoff_setup_margin 0.10

# hold slack kept in hand on routed wires, since the clock tree is balanced once more after the ECO
# and sign-off found only 0.028 ns at the fast corner without a margin
set routed_hold_margin 0.05

# slew and load limits kept in hand for the same reason
set slew_margin 10
set cap_margin 15
set port_buffer sg13g2_buf_2

# input ports that meet logic with no buffer or hold delay cell between; the port command passes
# over some test and reset inputs
proc unbuffered_inputs {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [get_clocks -quiet [$bterm getName]]]} continue
        set loads [$net getITerms]
        if {![llength $loads]} continue
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
        lappend ports $bterm
    }
    return $ports
}

# the new names leave out brackets, which parasitics would read as bus bits
proc buffer_inputs {} {
    foreach bterm [unbuffered_inputs] {
        set net [$bterm getNet]
        set name input_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
        puts "input buffer on [$bterm getName] ([llength [$net getITerms]] loads)"
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $::port_buffer -buffer_name $name -net_name $name
    }
}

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
