source [file join [file dirname [info script]] backend.tcl]
open_clocked_stage trim

# plain fill cells only: the decap cells break the kit's rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

report_stage fill 0
save_stage fill
