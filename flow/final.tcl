source [file join [file dirname [info script]] backend.tcl]

# each corner's timing view is written in a session of its own, since with several corners
# loaded every view gets the slow corner's clock to output
if {[info exists ::env(FINAL_CORNER)]} {
    set corner $::env(FINAL_CORNER)
    read_db $build/final.odb
    define_corners $corner
    foreach lib $::env(FINAL_LIBS) {
        read_liberty -corner $corner $lib
    }

    # the board's driving cell is left out of the view, since the timing model would count
    # the slow library's buffer into every arc at every corner
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_constraints $::env(FINAL_SDC)
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    set_propagated_clock [all_clocks]
    read_spef $build/final.spef
    write_timing_model -library_name ${top}_$corner -cell_name $top $build/final_$corner.lib
    puts "final: timing view $build/final_$corner.lib"
} else {
    open_clocked_stage fill

    # database, DEF, netlist and abstract first, since extraction drops the router's patches
    save_stage final
    write_abstract_lef -bloat_occupied_layers $build/final.lef

    # parasitics of the routed layout, for the views and the hand-off
    extract_routed $build/final.spef
    report_stage final
}
