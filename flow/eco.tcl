source [file join [file dirname [info script]] backend.tcl]
open_clocked_stage balance

extract_routed $build/parasitics/eco_before.spef 0
report_stage "eco before repair"
tool_hook routed
write_spef $build/parasitics/eco_routed.spef
read_fast_parasitics $build/parasitics/eco_routed.spef
read_slow_parasitics $build/parasitics/eco_routed.spef
report_stage "eco with both corners' capacitance at sign-off's"

# the last misses mended on the routed database, with the slow corner at sign-off's capacitance; the
# router then takes up what changed
if {[worst_slack -max] >= $signoff_setup_margin && [worst_slack -min] >= $routed_hold_margin && ![llength [unbuffered_inputs]]} {
    foreach kind {odb def v} {
        file copy -force $build/balance.$kind $build/eco.$kind
        file mtime $build/eco.$kind [clock seconds]
    }
    puts "eco: nothing missed, the routed database passes unchanged"
} else {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $signoff_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    buffer_inputs
    detailed_placement
    global_route -end_incremental
    file mkdir $build/reports
    set report $build/reports/eco_drc.rpt
    file delete $report
    detailed_route -output_drc $report -verbose 1
    puts "eco: [drc_markers $report] violations left"
    check_antennas -report_file $build/reports/antenna_eco.rpt
    check_placement -verbose

    save_stage eco
    extract_routed $build/parasitics/eco.spef 0
    report_stage eco
}
