source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# the first pass follows antenna repair; a second, short pass takes up what the ECO moved
if {![info exists balance_from]} {
    set balance_from antenna
    set balance_stage balance
    set balance_steps 200
}
open_clocked_stage $balance_from
extract_routed $build/parasitics/${balance_stage}_before.spef

# the last pass times the tree with the slow corner's capacitance factor, as the trim and the
# clock tree check do: long leaf wires slow down more there than short ones
if {[info exists ::env(BALANCE_CAPACITANCE)]} {
    set slow $build/parasitics/${balance_stage}_before_slow.spef
    exec python3 [file join [file dirname [info script]] scale_spef.py] $build/parasitics/${balance_stage}_before.spef $slow \
        --capacitance $::env(BALANCE_CAPACITANCE)
    read_spef $slow
}

# the tree builder balances on estimates, and routing spreads the arrivals further, mostly through
# weak buffers on long clock wires. Each step resizes the one clock buffer, on the paths to the
# sinks furthest outside a window of the aim's width, that brings them in most on the extracted
# wires. Only the resized cells are then legalized, and their nets routed again
set balance_aim 0.10
set balance_paths 12
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_slew_limit 0.15
set block [ord::get_db_block]
set sizes [lmap name $clock_buffer_sizes { [ord::get_db] findMaster $name }]

# the squared distance of each sink outside the window, summed
proc excess {arrival} {
    if {$arrival > $::window_high} {
        return [expr {($arrival - $::window_high) ** 2}]
    }
    if {$arrival < $::window_low} {
        return [expr {($::window_low - $arrival) ** 2}]
    }
    return 0.0
}

proc excess_of {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [excess [dict get $::arrivals $pin]]}]
    }
    return $sum
}

# The window of the aim's width that leaves the fewest sinks outside it, and that ends no later
# than balance_latest_aim, so that sinks above that count as outside and the passes pull the latest
# sinks in: the specification's insertion delay of 2.5 ns is measured where these passes time the
# tree, and run 43's routed tree began the first pass at 2.498 ns
set balance_latest_aim 2.45
proc place_window {width} {
    set times [lsort -real [dict values $::arrivals]]
    set count [llength $times]
    set limit [expr {$::balance_latest_aim - $width}]
    set best_outside -1
    set high_index 0
    for {set low_index 0} {$low_index < $count} {incr low_index} {
        set low [lindex $times $low_index]
        if {$low > $limit} break
        while {$high_index < $count && [lindex $times $high_index] <= $low + $width} {
            incr high_index
        }
        set outside [expr {$low_index + $count - $high_index}]
        if {$best_outside < 0 || $outside < $best_outside} {
            set best_outside $outside
            set ::window_low $low
        }
    }
    # the window that ends at the aim itself, where the earliest sinks lie close to it
    set below 0
    set above 0
    foreach time $times {
        if {$time < $limit} {
            incr below
        } elseif {$time > $::balance_latest_aim} {
            incr above
        }
    }
    if {$best_outside < 0 || $below + $above < $best_outside} {
        set best_outside [expr {$below + $above}]
        set ::window_low $limit
    }
    set ::window_high [expr {$::window_low + $width}]
    return $best_outside
}

# the squared distances outside the best window, that window placed anew, so that moving a whole tree
# later gains nothing
proc window_excess {} {
    place_window $::balance_aim
    set sum 0.0
    dict for {pin arrival} $::arrivals {
        set sum [expr {$sum + [excess $arrival]}]
    }
    return $sum
}

# the number of sinks below each cell of the tree
proc count_sinks {inst} {
    if {[dict exists $::sink_count $inst]} {
        return [dict get $::sink_count $inst]
    }
    set count [expr {[dict exists $::tree_sinks $inst] ? [llength [dict get $::tree_sinks $inst]] : 0}]
    if {[dict exists $::tree_loads $inst]} {
        foreach load [dict get $::tree_loads $inst] {
            incr count [count_sinks $load]
        }
    }
    dict set ::sink_count $inst $count
    return $count
}

# the largest slew at the loads of a cell's output
proc output_slew {inst} {
    set slew 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set slew [expr {max($slew, [get_property [get_pins [$load getName]] slew_max])}]
            }
        }
    }
    return $slew
}

# Routing moves whole trees below the trunk's taps against each other (run 43: the 2,700 sinks
# behind the middle gap's branch arrived 0.07 ns after the rest), which no change near the sinks
# mends. Coarse steps come first: each resizes by one size the one buffer with at least
# balance_coarse_sinks sinks below it, but not all, that leaves the least excess outside the best
# window. A step must take off at least balance_coarse_gain of that excess, must not make the
# latest sink later, since that is the insertion delay, and must keep the slew at the cell's
# loads within the tree's limit or no worse than before
set balance_coarse_sinks 500
set balance_coarse_steps 30
set balance_coarse_gain 0.02
proc coarse_steps {name} {
    set ::sink_count [dict create]
    set candidates {}
    set all [llength $::sink_pins]
    foreach inst [dict keys $::tree_driver] {
        if {[lsearch -exact $::sizes [$inst getMaster]] < 0 || [$inst isDoNotTouch]} continue
        set count [count_sinks $inst]
        if {$count >= $::balance_coarse_sinks && $count < $all} {
            lappend candidates $inst
        }
    }
    set current [window_excess]
    set changed {}
    for {set step 1} {$step <= $::balance_coarse_steps} {incr step} {
        set best ""
        set best_excess [expr {$current * (1 - $::balance_coarse_gain)}]
        set latest [lindex [extremes] 3]
        foreach inst $candidates {
            set master [$inst getMaster]
            set index [lsearch -exact $::sizes $master]
            set driver [dict get $::tree_driver $inst]
            set touched [sinks_below [expr {$driver eq "" ? $inst : $driver}]]
            set saved [dict create]
            foreach pin $touched {
                dict set saved $pin [dict get $::arrivals $pin]
            }
            set slew_limit [expr {max($::tree_slew_limit, [output_slew $inst])}]
            foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
                if {$other < 0 || $other >= [llength $::sizes]} continue
                set size [lindex $::sizes $other]
                $inst swapMaster $size
                update_arrivals $touched
                set value [window_excess]
                if {$value < $best_excess && [lindex [extremes] 3] <= $latest && [output_slew $inst] <= $slew_limit \
                        && [slew_within $touched]} {
                    set best [list $inst $size]
                    set best_excess $value
                }
            }
            $inst swapMaster $master
            set ::arrivals [dict merge $::arrivals $saved]
        }
        if {$best eq ""} break
        lassign $best inst size
        set driver [dict get $::tree_driver $inst]
        set master [$inst getMaster]
        $inst swapMaster $size
        if {![keeps_setup]} {
            $inst swapMaster $master
            set candidates [lsearch -all -inline -not -exact $candidates $inst]
            puts [format "%s: %s coarse step %d, %s to %s refused: setup %.4f ns" $::balance_stage $name $step \
                [$inst getName] [$size getName] [worst_slack -max]]
            continue
        }
        update_arrivals [sinks_below [expr {$driver eq "" ? $inst : $driver}]]
        set current [window_excess]
        lappend changed $inst
        lassign [extremes] early early_time late late_time
        puts [format "%s: %s coarse step %d, %s to %s, spread %.4f ns, window %.4f to %.4f ns" $::balance_stage $name $step \
            [$inst getName] [$size getName] [expr {$late_time - $early_time}] $::window_low $::window_high]
    }
    return $changed
}

set changed {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {![llength $sources]} continue
    set name [get_name $clock]
    read_tree [get_name [lindex $sources 0]]
    set ::sink_driver [dict create]
    dict for {driver pins} $::tree_sinks {
        foreach pin $pins {
            dict set ::sink_driver $pin $driver
        }
    }
    set ::arrivals [dict create]
    update_arrivals $::sink_pins
    lassign [extremes] early early_time late late_time
    set outside [place_window $balance_aim]
    puts [format "%s: %s %d sinks from %.4f to %.4f ns, spread %.4f ns, %d outside %.4f to %.4f ns" $balance_stage $name \
        [llength $::sink_pins] $early_time $late_time [expr {$late_time - $early_time}] $outside $::window_low $::window_high]

    set_setup_floor
    set refused [dict create]
    lappend changed {*}[coarse_steps $name]
    set outside [place_window $balance_aim]

    for {set step 1} {$step <= $balance_steps && $outside > 0} {incr step} {
        # cells on the paths to the sinks furthest outside the window
        set worst [lrange [lsort -real -decreasing -index 1 [lmap pin $::sink_pins { list $pin [excess [dict get $::arrivals $pin]] }]] 0 [expr {$balance_paths - 1}]]
        set candidates {}
        foreach item $worst {
            if {[lindex $item 1] > 0} {
                lappend candidates {*}[path_to [lindex $item 0]]
            }
        }
        set best ""
        set best_gain 1e-7
        foreach inst [lsort -unique $candidates] {
            set master [$inst getMaster]
            if {[lsearch -exact $sizes $master] < 0 || [$inst isDoNotTouch]} continue
            # a cell above every sink moves them all alike, which changes the insertion delay alone
            if {[count_sinks $inst] == [llength $::sink_pins] || [dict exists $refused $inst]} continue
            # a cell's size changes its driver's load, so the driver's whole tree is timed again
            set driver [dict get $::tree_driver $inst]
            set touched [sinks_below [expr {$driver eq "" ? $inst : $driver}]]
            set saved [dict create]
            foreach pin $touched {
                dict set saved $pin [dict get $::arrivals $pin]
            }
            set before [excess_of $touched]
            foreach size $sizes {
                if {$size eq $master} continue
                $inst swapMaster $size
                update_arrivals $touched
                set gain [expr {$before - [excess_of $touched]}]
                if {$gain > $best_gain && [slew_within $touched]} {
                    set best [list $inst $size]
                    set best_gain $gain
                }
            }
            $inst swapMaster $master
            set ::arrivals [dict merge $::arrivals $saved]
        }
        if {$best eq ""} break
        lassign $best inst size
        set driver [dict get $::tree_driver $inst]
        set master [$inst getMaster]
        $inst swapMaster $size
        if {![keeps_setup]} {
            $inst swapMaster $master
            dict set refused $inst 1
            puts [format "%s: %s step %d, %s to %s refused: setup %.4f ns" $balance_stage $name $step [$inst getName] \
                [$size getName] [worst_slack -max]]
            continue
        }
        update_arrivals [sinks_below [expr {$driver eq "" ? $inst : $driver}]]
        lappend changed $inst
        set outside [llength [lsearch -all -not -exact [lmap pin $::sink_pins { expr {[excess [dict get $::arrivals $pin]] > 0} }] 0]]
        lassign [extremes] early early_time late late_time
        puts [format "%s: %s step %d, %s to %s, spread %.4f ns, %d outside" $balance_stage $name $step [$inst getName] \
            [$size getName] [expr {$late_time - $early_time}] $outside]
    }
}
set changed [lsort -unique $changed]
puts "$balance_stage: [llength $changed] clock buffers resized"

# only the resized cells move; their nets are routed again
reroute_resized $changed $balance_stage

# the database is written before extraction, which drops the router's patches
save_stage $balance_stage
extract_routed $build/parasitics/$balance_stage.spef
report_tree_spread "$balance_stage: %s routed"
report_stage $balance_stage
