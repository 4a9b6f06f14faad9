# Runs braga_irc_tb with the white-box probes of braga_irc_probes.sv, beside the bench, bound in,
# on the RTL of a design description (design.json unless -design names another) or on a netlist,
# from the project's root:
#   tclsh tb/probe_bench.tcl ?-design FILE? ?-netlist FILE? ?-out DIR? ?-threads N? ?-plusargs ARGS? ?TEST ...?
# With no test it runs every run of the design description and bistfault. It prints PROBE BENCH
# PASS only when each run ends with BENCH PASS and shows no error or failed assertion.

package require json

set design_file design.json
set netlist ""
set out build/probe_bench
set threads 4
set extra {}
set tests {}
foreach {option value} [lrange $argv 0 end] {
  if {![string match -* $option]} { break }
  switch -- $option {
    -design { set design_file $value }
    -netlist { set netlist $value }
    -out { set out $value }
    -threads { set threads $value }
    -plusargs { set extra $value }
    default { puts "unknown option $option"; exit 2 }
  }
  set argv [lrange $argv 2 end]
}
set tests $argv

set fd [open $design_file]
set design [json::json2dict [read $fd]]
close $fd
set bench [dict get $design bench]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
if {[llength $tests] == 0} {
  foreach plusarg [dict get $bench plusargs] {
    regexp {\+test=(\S+)} $plusarg -> name
    lappend tests $name
  }
  lappend tests bistfault
}

# models: the project's clock gate latch, the kit's SRAM models, and for a netlist the cells
# from the typical Liberty
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set files [list tests/scan_shift/sg13g2_slgcp_1.v]
file mkdir $out
if {$netlist ne ""} {
  set cells $out/cells.v
  if {![file exists $cells]} {
    set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    exec yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty; write_verilog -noattr $cells"
  }
  lappend files $cells
}
foreach macro [dict get $design macros] {
  lappend files $sram/$macro.v
}
lappend files $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
if {$netlist ne ""} {
  lappend files $netlist
} else {
  set files [concat $files [dict get $design files]]
}
set probes [file join [file dirname [lindex [dict get $bench files] 0]] braga_irc_probes.sv]
set files [concat $files [dict get $bench files] $probes]

set command [list verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j $threads --Mdir $out/obj --top-module [dict get $bench top] \
  -o bench]
foreach folder [concat [dict get $design inc] [dict get $bench inc]] {
  lappend command -I$folder
}

# defines of the design and of its bench, as a list or as names with values
foreach table [list $design $bench] {
  if {![dict exists $table defines] || [dict get $table defines] eq "null"} { continue }
  set defines [dict get $table defines]
  if {[llength $defines] % 2 == 0 && ![string match *=* [lindex $defines 0]]} {
    dict for {name value} $defines { lappend command -D$name=$value }
  } else {
    foreach define $defines { lappend command -D$define }
  }
}
set command [concat $command $files]
puts "building $out/obj/bench"
if {[catch {exec {*}$command > $out/build.log 2>@1}]} {
  puts [exec tail -20 $out/build.log]
  puts "PROBE BENCH FAIL: build"
  exit 1
}

# a run passes on BENCH PASS with no failure, error or assertion message
set failed 0
foreach test $tests {
  set log $out/run.$test.log
  set start [clock seconds]
  set status [catch {exec $out/obj/bench +test=$test {*}$extra +period_ns=$period > $log 2>@1}]
  set seconds [expr {[clock seconds] - $start}]
  set fd [open $log]
  set text [read $fd]
  close $fd
  set bad [regexp -line -inline {^.*(BENCH FAIL|%Error|Assertion failed|\$stop).*$} $text]
  if {$status == 0 && [regexp -line {^BENCH PASS$} $text] && $bad eq ""} {
    puts "PROBE PASS $test ($seconds s)"
  } else {
    incr failed
    puts "PROBE FAIL $test ($seconds s): [lindex $bad 0]"
  }
  foreach line [regexp -all -line -inline {^(?:figure|FIGURE|note [a-z]+ t=\S+: (?:BIST|probes|\d+ lookups)).*$} $text] {
    puts "  $line"
  }
}
if {$failed} {
  puts "PROBE BENCH FAIL: $failed of [llength $tests] runs"
  exit 1
}
puts "PROBE BENCH PASS: [llength $tests] runs"
