source [file join [file dirname [info script]] common.tcl]
open_stage pdn

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density
report_design_area

save_stage place
