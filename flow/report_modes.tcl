source [file join [file dirname [info script]] backend.tcl]

# one mode of a stage after the tree: extracted wires where the stage has them, else estimates
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set ::clock_tree_built 1
read_db $build/$stage.odb
read_timing_views
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers
set spef [expr {$stage eq "final" ? "$build/final.spef" : "$build/parasitics/$stage.spef"}]
if {[file exists $spef]} {
    read_spef $spef
    set wires extracted
} elseif {$stage in {cts repair}} {
    estimate_parasitics -placement
    set wires "placement estimate"
} else {
    estimate_parasitics -global_routing
    set wires "global route estimate"
}
foreach corner $corners {
    puts [format "%s %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns (%s)" $stage $mode $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] $wires]
}
