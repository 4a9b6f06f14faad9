source [file join [file dirname [info script]] common.tcl]
open_stage detail

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/reports
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3

save_stage groute
