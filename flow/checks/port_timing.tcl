# one mode at one corner: PORT_LIBS, PORT_NETLIST, PORT_TOP, PORT_SPEF (empty for a model),
# PORT_SDC, PORT_OUT
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)

# parasitics before the constraints and again after their loads, as sign-off reads them
set spef $::env(PORT_SPEF)
if {$spef ne ""} {
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
}

proc ns {seconds} {
    sta::time_sta_ui $seconds
}

# the worst path of one side through a port, or nothing where the port starts or ends none
proc worst_path {direction port side} {
    set from [expr {$direction eq "in" ? "-from" : "-to"}]
    lindex [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0
}

proc clock_name {path_end} {
    set clock [$path_end target_clk]
    expr {$clock eq "NULL" ? "none" : [get_name $clock]}
}

# times count from the clock's edge at the block's clock port; a value comes from a clocked check,
# or from a bound (set_max_delay) where one stands in its place
set out [open $::env(PORT_OUT).part w]
set lines 0
set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    foreach side {max min} {
        set path_end [worst_path $direction $port $side]
        if {$path_end eq "" || [$path_end is_unconstrained]} continue
        set slack [$path_end slack]
        if {$direction eq "out"} {
            # launched at the clock's first rising edge, at time 0
            set quantity [expr {$side eq "max" ? "output_max" : "output_min"}]
            set value [ns [$path_end data_arrival_time]]
        } else {
            # latest or earliest arrival at the port that meets the check
            set start [[[$path_end path] start_path] arrival]
            if {$side eq "max"} {
                set quantity setup
                if {[$path_end is_path_delay]} {
                    set bound [expr {[$path_end data_required_time] + [$path_end margin]}]
                } else {
                    set bound [sta::time_ui_sta [get_property [$path_end target_clk] period]]
                }
                set value [ns [expr {$bound - ($start + $slack)}]]
            } else {
                set quantity hold
                set value [ns [expr {$start - $slack}]]
            }
        }
        set kind [expr {[$path_end is_path_delay] ? "bound" : "check"}]
        puts $out [join [list $name $direction $quantity [format %.4f $value] [clock_name $path_end] $kind] \t]
        incr lines
    }
}
close $out
file rename -force $::env(PORT_OUT).part $::env(PORT_OUT)
puts "port timing: $lines values in $::env(PORT_OUT)"
