# Release 1.2's RTL against the RTL under test, from the project's root (see mk/lockstep.mk):
#   tclsh tb/lockstep.tcl base COMMIT PREFIX DIR
#   tclsh tb/lockstep.tcl run -bench FILE -out DIR ?-threads N? ?-seed N? ?-stress RUNS? ?-cycles N? ?-partial? CASE ...
# A run without -partial fails when a case folder with an in.hex is not among the cases.

package require json

set summary ""

proc say {line} {
  puts $line
  if {$::summary ne ""} {
    set fd [open $::summary a]
    puts $fd $line
    close $fd
  }
}

proc fail {message} {
  say "LOCKSTEP FAIL: $message"
  exit 1
}

proc read_file {path} {
  set fd [open $path]
  set text [read $fd]
  close $fd
  return $text
}

# the RTL of a commit, every module and include file renamed with the prefix, and its file list
proc write_base {commit prefix dir} {
  if {[catch {exec git rev-parse --verify --quiet "$commit^{commit}"} full]} {
    fail "commit $commit of release 1.2 is not in this clone's history"
  }
  if {[catch {exec git ls-tree --name-only $full rtl/} names] || [llength $names] == 0} {
    fail "commit $commit holds no rtl/ folder"
  }
  if {[catch {exec git show $full:design.json} design_text]} {
    fail "commit $commit holds no design.json"
  }
  set design [json::json2dict $design_text]

  array set text {}
  set modules {}
  foreach name $names {
    set text($name) [exec git show $full:$name]
    foreach {match module} [regexp -all -line -inline {^\s*module\s+(\w+)} $text($name)] {
      lappend modules $module
    }
  }
  if {[llength $modules] == 0} {
    fail "no module found in the RTL of commit $commit"
  }

  file delete -force $dir
  file mkdir $dir
  foreach name $names {
    set body $text($name)
    foreach module $modules {
      regsub -all "\\m$module\\M" $body $prefix$module body
    }
    regsub -all {`include\s+"([A-Za-z0-9_]+\.vh)"} $body "`include \"$prefix\\1\"" body
    set fd [open [file join $dir $prefix[file tail $name]] w]
    puts -nonewline $fd $body
    close $fd
  }

  set list {}
  foreach name [dict get $design files] {
    set copy [file join $dir $prefix[file tail $name]]
    if {![file exists $copy]} {
      fail "$name of commit $commit's design.json is not in its rtl/"
    }
    lappend list $copy
  }
  set fd [open [file join $dir files.txt] w]
  puts $fd [join $list \n]
  close $fd
  say "release 1.2 from commit [string range $full 0 11]: [llength $list] files, [llength $modules] modules renamed ${prefix}*"
}

# each run's log ends with LOCKSTEP RUN PASS or FAIL; runs go THREADS at a time
proc run_all {bench dir threads seed stress cycles partial cases} {
  set ::summary [file join $dir summary.txt]
  file delete $::summary
  if {![file executable $bench]} {
    fail "no bench binary $bench"
  }
  if {[llength $cases] == 0 && $stress == 0} {
    fail "no case and no stress run given"
  }
  foreach folder [glob -nocomplain -directory tests/cases -type d *] {
    set name [file tail $folder]
    if {!$partial && [file exists [file join $folder in.hex]] && [lsearch -exact $cases $name] < 0} {
      fail "case $name has an in.hex but is not in the lockstep list"
    }
  }

  set runs {}
  foreach name $cases {
    set phase [expr {1000 + ($seed * 7919 + [llength $runs] * 104729) % 23000}]
    lappend runs [list case.$name [list +case=$name +seed=$seed +cfg_phase_ps=$phase]]
  }
  for {set index 1} {$index <= $stress} {incr index} {
    set run_seed [expr {$seed * 1000 + $index}]
    set phase [expr {1000 + ($run_seed * 7919) % 23000}]
    lappend runs [list stress.$index [list +stress +case=stress$index +seed=$run_seed +cycles=$cycles +cfg_phase_ps=$phase]]
  }

  # the long runs first
  set order {}
  foreach run $runs {
    if {[string match *workload* [lindex $run 0]] || [string match *firstslot* [lindex $run 0]] ||
        [string match stress.* [lindex $run 0]]} {
      lappend order $run
    }
  }
  foreach run $runs {
    if {[lsearch -exact $order $run] < 0} { lappend order $run }
  }

  set ::running 0
  set ::status [dict create]
  set ::seconds [dict create]
  set pending $order
  while {[llength $pending] > 0 || $::running > 0} {
    while {$::running < $threads && [llength $pending] > 0} {
      set run [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set name [lindex $run 0]
      set log [open [file join $dir run.$name.log] w]
      set pipe [open "|[list $bench {*}[lindex $run 1] 2>@1]" r]
      fconfigure $pipe -blocking 0
      fileevent $pipe readable [list finished $pipe $log $name [clock seconds]]
      incr ::running
    }
    vwait ::running
  }

  set failed 0
  set core 0
  set cfg 0
  set waited 0
  set early 0
  set early_reset 0
  set mismatches 0
  set streams 0
  set interval ""
  foreach run $runs {
    set name [lindex $run 0]
    set text [read_file [file join $dir run.$name.log]]
    set seconds [dict get $::seconds $name]
    set line ""
    regexp -line {^LOCKSTEP RUN (PASS|FAIL) .*$} $text line
    if {[regexp {(\d+) clk_core and (\d+) clk_cfg cycles compared} $line -> run_core run_cfg]} {
      incr core $run_core
      incr cfg $run_cfg
    }
    if {[regexp {(\d+) tag-change streams, (\d+) table reads waited in release 1.2, (\d+) earlier acknowledges allowed \((\d+) across a core reset\)} \
           $line -> run_streams run_waited run_early run_early_reset]} {
      incr streams $run_streams
      incr waited $run_waited
      incr early $run_early
      incr early_reset $run_early_reset
    }
    if {[regexp {(\d+) mismatches, \d+ errors$} $line -> run_mismatches]} {
      incr mismatches $run_mismatches
    }
    if {[dict get $::status $name] == 0 && [string match "LOCKSTEP RUN PASS *" $line] &&
        ![regexp -line {LOCKSTEP MISMATCH|LOCKSTEP ERROR|%Error} $text]} {
      say "PASS $name ($seconds s): [string range $line 18 end]"
    } else {
      incr failed
      set reason [lindex [regexp -line -inline {^.*(LOCKSTEP MISMATCH|LOCKSTEP ERROR|%Error).*$} $text] 0]
      if {$reason eq ""} { set reason "no closing line, exit status [dict get $::status $name]" }
      say "FAIL $name ($seconds s): $reason"
    }
    regexp -line {^LOCKSTEP INTERVAL (.*)$} $text -> interval
  }
  if {[lsearch -exact $cases workload] >= 0 && $interval eq ""} {
    incr failed
    say "FAIL: the workload run gave no tile interval"
  }
  if {$interval ne ""} { say $interval }
  if {$stress > 0 && $waited == 0} {
    incr failed
    say "FAIL: no stress run met a table read waiting for a lookup in release 1.2"
  }
  if {$core == 0 || $cfg == 0} {
    fail "no cycle was compared"
  }
  set acknowledges "$early transfers with the allowed earlier acknowledge ($early_reset across a core reset) of $waited table reads that waited in release 1.2, $streams tag-change streams"
  if {$failed} {
    fail "$failed of [llength $runs] runs, $core clk_core and $cfg clk_cfg cycles compared, $acknowledges, $mismatches mismatches"
  }
  say "LOCKSTEP PASS: [llength $runs] runs ([llength $cases] cases, $stress stress), $core clk_core and $cfg clk_cfg cycles compared, $acknowledges, no other difference at any output port, seed $seed"
}

proc finished {pipe log name start} {
  puts -nonewline $log [read $pipe]
  if {![eof $pipe]} { return }
  close $log
  fconfigure $pipe -blocking 1
  set code 0
  if {[catch {close $pipe} message options]} {
    set code 1
    set error [dict get $options -errorcode]
    if {[lindex $error 0] eq "CHILDSTATUS"} { set code [lindex $error 2] }
  }
  dict set ::status $name $code
  dict set ::seconds $name [expr {[clock seconds] - $start}]
  incr ::running -1
}

set command [lindex $argv 0]
switch -- $command {
  base {
    lassign [lrange $argv 1 end] commit prefix dir
    write_base $commit $prefix $dir
  }
  run {
    set options [dict create -bench "" -out build/lockstep -threads 4 -seed 1 -stress 0 -cycles 200000]
    set partial 0
    set argv [lrange $argv 1 end]
    while {[string match -* [lindex $argv 0]]} {
      set option [lindex $argv 0]
      if {$option eq "-partial"} {
        set partial 1
        set argv [lrange $argv 1 end]
        continue
      }
      if {![dict exists $options $option]} {
        fail "unknown option $option"
      }
      dict set options $option [lindex $argv 1]
      set argv [lrange $argv 2 end]
    }
    run_all [dict get $options -bench] [dict get $options -out] [dict get $options -threads] [dict get $options -seed] \
      [dict get $options -stress] [dict get $options -cycles] $partial $argv
  }
  default {
    puts "usage: tclsh tb/lockstep.tcl base|run ..."
    exit 2
  }
}
