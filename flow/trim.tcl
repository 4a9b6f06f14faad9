source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# The balancing passes time the flow's nominal extraction. The specification's skew is measured at
# the slow corner on the routed extraction with every capacitance taken sign-off's factor times
# (1.12), where long trunk wires slow down more than short leaf wires: on run 17, clk_core spread
# 0.136 ns on the nominal wires and 0.159 ns so, with three registers behind one small clock gate
# copy alone below the specification's window. This pass times the tree as the check does and
# narrows the spread itself, the earliest against the latest sink, by resizing cells near the
# sinks or adding a buffer after one, so that only short nets are routed again and the trunks
# stay as they are. On run 17 it took five steps (three buffers after small gate copies, two
# resized leaf buffers) and routed at 0.137 ns.
if {![info exists trim_from]} {
    set trim_from rebalance2
    set trim_stage trim
}
set trim_capacitance $::env(TRIM_CAPACITANCE)
set trim_aim 0.135
set trim_steps 40
# a cell may change only with at most this many sinks below it
set trim_local 64
# sinks this close to the earliest or the latest arrival count as the extremes
set trim_tolerance 0.002
# a step must narrow the spread by this much
set trim_gain 0.0002
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set inserted_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set tree_slew_limit 0.15
set trim_inserted 0

set scale_spef [file join [file dirname [info script]] scale_spef.py]
open_clocked_stage $trim_from
set sizes [lmap name $clock_buffer_sizes { [ord::get_db] findMaster $name }]
set insert_sizes [lmap name $inserted_buffer_sizes { [ord::get_db] findMaster $name }]

# the routed wires at nominal, then with the slow corner's capacitance factor
proc time_slow {name} {
    set nominal $::build/parasitics/$name.spef
    set slow $::build/parasitics/${name}_slow.spef
    extract_routed $nominal
    exec python3 $::scale_spef $nominal $slow --capacitance $::trim_capacitance
    read_spef $slow
    return $nominal
}

# the earliest and latest arrival among the sinks, those in the skipped dictionary left out, from
# the sorted list of sinks
proc outer_arrivals {sorted skipped} {
    set low Inf
    set high -Inf
    foreach pin $sorted {
        if {![dict exists $skipped $pin]} {
            set low [dict get $::arrivals $pin]
            break
        }
    }
    foreach pin [lreverse $sorted] {
        if {![dict exists $skipped $pin]} {
            set high [dict get $::arrivals $pin]
            break
        }
    }
    list $low $high
}

proc sorted_sinks {} {
    lmap item [lsort -real -index 1 [lmap pin $::sink_pins { list $pin [dict get $::arrivals $pin] }]] { lindex $item 0 }
}

# the tree below a clock port, with the driver of each sink
proc load_tree {port} {
    read_tree $port
    set ::sink_driver [dict create]
    dict for {driver pins} $::tree_sinks {
        foreach pin $pins {
            dict set ::sink_driver $pin $driver
        }
    }
}

# the cells on the paths to the given sinks with at most the local number of sinks below them
proc local_cells {pins} {
    set cells {}
    foreach pin $pins {
        foreach inst [path_to $pin] {
            if {[llength [sinks_below $inst]] > $::trim_local} break
            lappend cells $inst
        }
    }
    lsort -unique $cells
}

# the spread with the touched sinks timed again, the rest as they were
proc spread_with {touched rest_low rest_high} {
    set times [lmap pin $touched { get_property $pin arrival_max_rise }]
    expr {max($rest_high, [tcl::mathfunc::max {*}$times]) - min($rest_low, [tcl::mathfunc::min {*}$times])}
}

proc rest_arrivals {sorted touched} {
    set skipped [dict create]
    foreach pin $touched {
        dict set skipped $pin 1
    }
    outer_arrivals $sorted $skipped
}

# a buffer after a cell of the tree, driving all that the cell drove; it keeps the net's name
proc insert_after {inst size name} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    set before [dict create]
    foreach other [[ord::get_db_block] getInsts] {
        dict set before [$other getName] 1
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell [$size getName] -buffer_name $name -net_name ${name}_net
    foreach other [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$other getName]]} {
            return $other
        }
    }
    error "trim: no buffer inserted after [$inst getName]"
}

# the buffer taken out again: its input net's other pins back on its output net
proc remove_inserted {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$input getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $output
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $input
}

# Steps on one clock. Each takes the one change that narrows the spread most, the slew at the
# sinks within the limit: a new size for a local cell on the paths to the earliest or latest
# sinks, or a buffer after a local cell on the paths to the earliest, where every size would make
# them earlier still (the small gate copies that a large buffer loads heavily)
proc trim_clock {name port} {
    set changed {}
    set refused [dict create]
    set_setup_floor
    set sorted [sorted_sinks]
    lassign [outer_arrivals $sorted {}] low high
    for {set step 1} {$step <= $::trim_steps && $high - $low > $::trim_aim} {incr step} {
        set early {}
        foreach pin $sorted {
            if {[dict get $::arrivals $pin] > $low + $::trim_tolerance} break
            lappend early $pin
        }
        set late {}
        foreach pin [lreverse $sorted] {
            if {[dict get $::arrivals $pin] < $high - $::trim_tolerance} break
            lappend late $pin
        }
        set best ""
        set best_spread [expr {$high - $low - $::trim_gain}]
        foreach inst [local_cells [concat $early $late]] {
            set master [$inst getMaster]
            if {[lsearch -exact $::sizes $master] < 0 || [$inst isDoNotTouch] || [dict exists $refused $inst]} continue
            # a cell's size changes its driver's load, so the driver's whole tree is timed again
            set driver [dict get $::tree_driver $inst]
            set touched [sinks_below [expr {$driver eq "" ? $inst : $driver}]]
            lassign [rest_arrivals $sorted $touched] rest_low rest_high
            foreach size $::sizes {
                if {$size eq $master} continue
                $inst swapMaster $size
                set spread [spread_with $touched $rest_low $rest_high]
                if {$spread < $best_spread && [slew_within $touched]} {
                    set best [list resize $inst $size]
                    set best_spread $spread
                }
            }
            $inst swapMaster $master
        }
        foreach inst [local_cells $early] {
            if {[$inst isDoNotTouch] || [dict exists $refused $inst]} continue
            set touched [sinks_below $inst]
            lassign [rest_arrivals $sorted $touched] rest_low rest_high
            foreach size $::insert_sizes {
                set buffer [insert_after $inst $size trial]
                set spread [spread_with $touched $rest_low $rest_high]
                if {$spread < $best_spread && [slew_within $touched]} {
                    set best [list insert $inst $size]
                    set best_spread $spread
                }
                remove_inserted $buffer
            }
        }
        if {$best eq ""} break
        lassign $best kind inst size
        if {$kind eq "resize"} {
            set master [$inst getMaster]
            $inst swapMaster $size
            if {![keeps_setup]} {
                $inst swapMaster $master
                dict set refused $inst 1
                puts [format "%s: %s step %d, %s to %s refused: setup %.4f ns" $::trim_stage $name $step \
                    [$inst getName] [$size getName] [worst_slack -max]]
                continue
            }
            lappend changed $inst
            set what "[$inst getName] to [$size getName]"
        } else {
            incr ::trim_inserted
            set buffer [insert_after $inst $size clkbuf_trim_$::trim_inserted]
            if {![keeps_setup]} {
                remove_inserted $buffer
                dict set refused $inst 1
                puts [format "%s: %s step %d, %s after %s refused: setup %.4f ns" $::trim_stage $name $step \
                    [$size getName] [$inst getName] [worst_slack -max]]
                load_tree $port
                continue
            }
            lappend changed $buffer
            set what "[$size getName] [$buffer getName] after [$inst getName]"
        }
        load_tree $port
        update_arrivals $::sink_pins
        set sorted [sorted_sinks]
        lassign [outer_arrivals $sorted {}] low high
        puts [format "%s: %s step %d, %s, %.4f to %.4f ns, spread %.4f ns" $::trim_stage $name $step \
            $what $low $high [expr {$high - $low}]]
    }
    return $changed
}

time_slow ${trim_stage}_before
set changed {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {![llength $sources]} continue
    set name [get_name $clock]
    set port [get_name [lindex $sources 0]]
    load_tree $port
    set ::arrivals [dict create]
    update_arrivals $::sink_pins
    lassign [extremes] early early_time late late_time
    puts [format "%s: %s at capacitance x%s, %d sinks from %.4f to %.4f ns, spread %.4f ns" $trim_stage \
        $name $trim_capacitance [llength $::sink_pins] $early_time $late_time [expr {$late_time - $early_time}]]
    lappend changed {*}[trim_clock $name $port]
}
set changed [lsort -unique $changed]
puts "$trim_stage: [llength $changed] clock buffers resized or inserted"

if {[llength $changed]} {
    reroute_resized $changed $trim_stage
    # the database is written before extraction, which drops the router's patches
    save_stage $trim_stage
} else {
    foreach kind {odb def v} {
        file copy -force $build/$trim_from.$kind $build/$trim_stage.$kind
        file mtime $build/$trim_stage.$kind [clock seconds]
    }
}
set nominal [time_slow $trim_stage]
report_tree_spread "$trim_stage: %s routed at capacitance x$trim_capacitance"
read_spef $nominal
report_tree_spread "$trim_stage: %s routed at nominal capacitance"
report_stage $trim_stage
