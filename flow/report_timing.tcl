source [file join [file dirname [info script]] common.tcl]
read_db $build/$::env(REPORT_STAGE).odb
read_timing_views
set_wire_values
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# one mode at a time, as sign-off reads them; clocks are ideal before the tree
set mode $::env(REPORT_MODE)
read_constraints constraints/$mode.sdc
set report $build/reports/timing_$mode.txt
file mkdir [file dirname $report]
puts [format "timing %s: slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns" $mode \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast]]
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -format summary > $report
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 3 >> $report
