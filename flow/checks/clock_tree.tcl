# one mode at one corner: CHECK_DEF, CHECK_SPEF, CHECK_SDC, CHECK_CORNER, CHECK_LIBS, CHECK_OUT,
# CHECK_SKEW_LIMIT at the slow corner and CHECK_INSERTION_LIMIT at every corner, both in ns
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# the clock path slew limits that the constraints set, by clock or for all, as they are read
set ::slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}] 0]
        foreach object [lindex $args end] {
            set name [get_name $object]
            if {![llength [get_clocks -quiet $name]]} {
                set name *
            }
            dict lappend ::slew_limits $name $value
        }
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}


# every pin of each clock's network, from its port through buffers, inverters, gates and muxes to the sinks
proc network {port} {
    set tree {}
    set sinks {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set pin [get_pins [$iterm getName]]
            if {[$iterm isOutputSignal]} {
                lappend tree $pin
                continue
            }
            if {[get_property $pin is_register_clock] || [[$iterm getInst] isBlock]} {
                lappend sinks $pin
                continue
            }
            lappend tree $pin
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    list $tree $sinks
}

set out [open $::env(CHECK_OUT) w]
set failed 0
proc result {kind name value limit text} {
    set status pass
    if {$limit ne "" && $value > $limit} {
        set status fail
        incr ::failed
    }
    puts $::out [join [list $kind $name [format %.4f $value] $limit $status $text] \t]
    puts "[string toupper $status] $kind $name [format %.4f $value] ns[expr {$limit ne "" ? " (limit $limit)" : ""}] $text"
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} continue
    lassign [network [get_name [lindex $sources 0]]] tree sinks
    if {![llength $sinks]} {
        error "clock_tree: $name reaches no sink"
    }

    # insertion delay and skew at the sinks, the macros' clock pins among them
    set arrivals {}
    foreach pin $sinks {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    set skew_limit [expr {$corner eq "slow" ? $::env(CHECK_SKEW_LIMIT) : ""}]
    result skew $name [expr {$latest - $earliest}] $skew_limit "[llength $sinks] sinks, $first to $last"
    result insertion $name $latest $::env(CHECK_INSERTION_LIMIT) "at $last"

    # slew at every pin of the tree and at every sink
    set limits [concat [expr {[dict exists $::slew_limits *] ? [dict get $::slew_limits *] : {}}] \
        [expr {[dict exists $::slew_limits $name] ? [dict get $::slew_limits $name] : {}}]]
    set slew_limit [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [concat $tree $sinks] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew_limit ne "" && $slew > $slew_limit} {
            incr over
            if {$over <= 10} {
                puts "over: $name [get_full_name $pin] slew [format %.4f $slew] ns"
            }
        }
    }
    set text "[llength [concat $tree $sinks]] pins, worst at $worst_pin"
    if {$slew_limit eq ""} {
        append text ", no clock path limit in the constraints"
    } else {
        append text ", $over over"
    }
    result slew $name $worst $slew_limit $text
}
close $out

if {$failed} {
    error "clock_tree: $failed results over their limits at $corner"
}
