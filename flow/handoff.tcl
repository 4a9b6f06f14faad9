source [file join [file dirname [info script]] backend.tcl]

# one view of the final layout a session: HANDOFF_VIEW is model, sdc, sdc_check or netlist
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
read_db $build/final.odb

# corners named in HANDOFF_CORNERS, with their libraries and parasitics in HANDOFF_LIBS_corner
# and HANDOFF_SPEF_corner
set handoff_corners $::env(HANDOFF_CORNERS)
proc read_corners {} {
    define_corners {*}$::handoff_corners
    foreach corner $::handoff_corners {
        foreach lib $::env(HANDOFF_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_parasitics
}

proc read_parasitics {} {
    foreach corner $::handoff_corners {
        read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
    }
}

# a mode's constraints after the tree, read as sign-off reads them: parasitics first, so that the
# budgets' reference registers are chosen on extracted wires, and again after the loads
proc read_mode {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    read_parasitics
}

# the written constraints without the writer's comments
proc constraint_lines {file} {
    set channel [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
    close $channel
    return $lines
}

# late arrival of a rising clock edge at a pin, as the timer reports it
proc rising_arrival {clock pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "handoff: no rising $clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2}
}

switch $view {
    model {
        # one corner and one mode a session, since with several corners loaded every view gets
        # the slow corner's clock to output
        read_corners

        # the board's driving cell is left out, since the model would count the slow library's
        # buffer into every arc at every corner
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {}
        read_mode $::env(HANDOFF_SDC)
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell

        write_timing_model -library_name ${top}_$::env(HANDOFF_MODE)_$handoff_corners -cell_name $top $out
        puts "handoff: timing model $out"
    }
    sdc {
        # every corner loaded, so that each budget's reference register is the one nearest the mean
        # clock arrival at all of them
        read_corners
        read_mode $::env(HANDOFF_SDC)
        write_sdc -digits 6 $out.written

        # the driving cell by name alone, so that each corner's library serves
        set channel [open $out.written]
        set text [regsub -all -- {-library \S+ } [read $channel] {}]
        close $channel
        file delete $out.written
        set channel [open $out w]
        puts -nonewline $channel $text
        close $channel

        # how far each budget's reference register lies from its clock's mean arrival at each corner
        set references {}
        foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
            dict set references $clock $pin 1
        }
        foreach clock [lsort [dict keys $references]] {
            foreach pin [dict keys [dict get $references $clock]] {
                foreach corner $handoff_corners {
                    set mean [mean_clock_arrival $clock $corner]
                    set arrival [rising_arrival $clock [get_pins $pin] $corner]
                    puts [format "handoff: %s reference %s at %s: %.4f ns, mean %.4f ns, off by %+.4f ns" \
                        $clock $pin $corner $arrival $mean [expr {$arrival - $mean}]]
                }
            }
        }
        puts "handoff: constraints $out"
    }
    sdc_check {
        # the written constraints alone, in a fresh session without sign-off's procedures: every
        # query must match, and written again they must come out the same
        read_corners
        if {[llength [info commands at_mean_arrival]]} {
            error "handoff: sign-off's procedures are loaded before the constraints"
        }
        set ::clock_tree_built 1
        read_constraints $::env(HANDOFF_SDC)
        if {[llength [info commands at_mean_arrival]]} {
            error "handoff: $::env(HANDOFF_SDC) loads sign-off's procedures"
        }
        write_sdc -digits 6 $out.again
        set written [constraint_lines $::env(HANDOFF_SDC)]
        set again [regsub -all -- {-library \S+ } [join [constraint_lines $out.again] \n] {}]
        file delete $out.again
        if {[join $written \n] ne $again} {
            error "handoff: $::env(HANDOFF_SDC) reads back other than it was written"
        }
        set channel [open $out w]
        puts $channel "[llength $written] constraints read back alike"
        close $channel
        puts "handoff: $::env(HANDOFF_SDC) stands alone, [llength $written] constraints read back alike"
    }
    netlist {
        write_verilog -include_pwr_gnd $out
        puts "handoff: netlist with supplies $out"
    }
    default {
        error "handoff: no view $view"
    }
}
