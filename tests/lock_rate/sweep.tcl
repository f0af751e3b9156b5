#!/usr/bin/env tclsh

# SETTINGS
# Every setting can be given as -name value on the command line.

set settings [dict create \
  jobs 4 \
  count 50 \
  skew 16 \
  rates {50 52 54 56 58 60 62 63 64 66 68 70 72 74 75 76 78 81 84 87 90 93 96 100} \
  phases {equal shared independent} \
  cases {clean stray payload damaged loss dropout} \
  leading_lanes {0 1 2 3} \
  out build/lock_rate \
  minutes 5]

foreach {name value} $argv {
  set key [string trimleft $name -]
  if {![dict exists $settings $key]} {
    puts "LOCK RATE FAIL: unknown setting $name"
    exit 1
  }
  dict set settings $key $value
}
dict with settings {}

# The interface's promise of lock holds up to this valid rate.
set LOCK_RATE_LIMIT 75

if {$jobs < 1 || $jobs > 4} {
  puts "LOCK RATE FAIL: jobs must be 1 to 4"
  exit 1
}

cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]
file mkdir $out
set start_time [clock seconds]

# SOURCES
# The RTL as design.json lists it, the macro models, and the kit's models of the cells that the
# clock gate and clock mux wrappers instantiate.

proc fail {message} {
  puts "LOCK RATE FAIL: $message"
  exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
}
set cells $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set kit_models [list \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v]
foreach model $kit_models {
  if {![file exists $model]} {
    fail "missing kit model [file tail $model]"
  }
}
if {[auto_execok verilator] eq ""} {
  fail "verilator not found"
}

set design [read [set channel [open design.json]]]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
  fail "no file list in design.json"
}
set rtl [regexp -all -inline {[^\s",]+} $listed]
if {[llength $rtl] == 0} {
  fail "empty file list in design.json"
}

# JOBS
# One simulation per rate, phase mode, case and leading lane, each with count seeds of its own.

set queue {}
set number 0
foreach rate $rates {
  foreach mode $phases {
    foreach case $cases {
      foreach leading $leading_lanes {
        set seed [expr {1 + 1000 * $number}]
        lappend queue [list $rate $mode $case $leading $seed]
        incr number
      }
    }
  }
}
if {$count < 1 || $count > 999} {
  fail "count must be 1 to 999, so that the seeds of the jobs do not overlap"
}
if {[llength $queue] == 0} {
  fail "no job: empty list of rates, phases, cases or leading lanes"
}

# BUILD
# The flags follow the project's bench build; the loops of the testbench are kept rolled, so
# the build takes seconds.

set objects $out/obj
file delete -force $objects
set build_log $out/build.log
set command [list verilator --binary --timing --assert --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module lock_rate_tb -Mdir $objects -j $jobs -CFLAGS -O1 \
  {*}$rtl {*}[lsort [glob rtl/models/*.sv]] {*}$kit_models tests/lock_rate/lock_rate_tb.sv]
if {[catch {exec {*}$command >& $build_log}]} {
  fail "the testbench did not build, see $build_log"
}
set program $objects/Vlock_rate_tb
if {![file executable $program]} {
  fail "no program $program after the build, see $build_log"
}
puts "lock-rate: built in [expr {[clock seconds] - $start_time}] s"

# RUNS
# At most jobs simulations side by side, each ended after minutes.

set total_jobs [llength $queue]
set running 0
set finished 0
set job_errors {}
set runs {}
set run_log [open $out/runs.log w]

proc start_job {} {
  global queue running program count skew out
  set job [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lassign $job rate mode case leading seed
  set arguments [list +rate=$rate +phases=$mode +case=$case +leading=$leading +skew=$skew +seed=$seed +count=$count]
  set channel [open "|[list $program {*}$arguments] 2>@1" r]
  fconfigure $channel -blocking 0 -buffering line
  set ::output($channel) {}
  set ::job($channel) $job
  set ::timer($channel) [after [expr {int($::minutes * 60000)}] [list time_out $channel]]
  fileevent $channel readable [list read_job $channel]
  incr running
}

proc time_out {channel} {
  lappend ::job_errors "job $::job($channel): no end after $::minutes minutes"
  catch {exec kill {*}[pid $channel]}
}

proc read_job {channel} {
  while {[gets $channel line] >= 0} {
    append ::output($channel) $line\n
  }
  if {![eof $channel]} {
    return
  }
  after cancel $::timer($channel)
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set status [lindex [dict get $options -errorcode] end]
  }
  check_job $::job($channel) $::output($channel) $status
  unset ::output($channel) ::job($channel) ::timer($channel)
  incr ::running -1
  incr ::finished
  if {[llength $::queue] > 0} {
    start_job
  } elseif {$::running == 0} {
    set ::all_done 1
  }
}

# RESULTS
# A job counts only when it exits normally and prints one parsed line for each of its runs and
# its end line. Anything else, a simulator error or assertion included, fails the sweep.

set run_keys {rate phases case leading skew seed locked lock relock bound relock_bound videos packets mixed window order early
  overflow verdict reasons}

proc check_job {job text status} {
  global count run_keys
  lassign $job rate mode case leading seed
  set name "rate $rate, $mode, $case, leading $leading"
  set parsed 0
  set ended 0
  foreach line [split $text \n] {
    if {[regexp {^LOCKRATE run (.*)$} $line -> fields]} {
      set run [dict create]
      foreach field $fields {
        if {[regexp {^([a-z_]+)=(.*)$} $field -> key value]} {
          dict set run $key $value
        }
      }
      foreach key $run_keys {
        if {![dict exists $run $key]} {
          lappend ::job_errors "$name: run line without $key: $line"
          return
        }
      }
      if {[dict get $run verdict] ni {pass fail miss} || [dict get $run rate] != $rate || [dict get $run phases] ne $mode
          || [dict get $run case] ne $case || [dict get $run leading] != $leading} {
        lappend ::job_errors "$name: run line that does not belong to the job: $line"
        return
      }
      set beyond [expr {[dict get $run lock] < 0 || [dict get $run lock] > [dict get $run bound]
        || ($case in {loss dropout} && ([dict get $run relock] < 0 || [dict get $run relock] > [dict get $run relock_bound]))}]
      if {([dict get $run mixed] > 0 || [dict get $run early] || [dict get $run order] > 0
           || ($beyond && $rate <= $::LOCK_RATE_LIMIT) || ($case eq "dropout" && [dict get $run overflow] == 0))
          && [dict get $run verdict] ne "fail"} {
        lappend ::job_errors "$name: run line whose verdict does not follow from its figures: $line"
        return
      }
      lappend ::runs $run
      puts $::run_log $line
      incr parsed
    } elseif {[regexp {^LOCKRATE end runs=(\d+) failed=(\d+)$} $line -> ended_runs ended_failed]} {
      set ended 1
    } elseif {[regexp -nocase {%Error|%Warning|assert|\$error|\$fatal|LOCKRATE error} $line]} {
      lappend ::job_errors "$name: $line"
    }
  }
  if {$status != 0} {
    lappend ::job_errors "$name: exit status $status"
  } elseif {!$ended} {
    lappend ::job_errors "$name: no end line"
  } elseif {$parsed != $count || $ended_runs != $count} {
    lappend ::job_errors "$name: $parsed run lines and an end line of $ended_runs runs, for $count seeds"
  }
}

for {set slot 0} {$slot < $jobs && [llength $queue] > 0} {incr slot} {
  start_job
}
if {$running > 0} {
  vwait all_done
}
close $run_log

# SUMMARY
# One row per rate, phase mode and case, over the four leading lanes: runs, runs with
# STATUS.LOCKED read 1 at their end, runs whose delivery did not start within the bound (for
# the loss and dropout cases, lock or relock), the most super-blocks from the first clean start
# group to the first super-block delivered (for the loss case, from the first clean start group
# after the loss to the first super-block delivered again, for the dropout case from the first
# start group after the silent lane's character where lock is lost), the bound of that figure,
# runs that dropped characters at full FIFOs, false locks and failed runs.

set table [dict create]
set failures {}
foreach run $runs {
  set key [list [dict get $run rate] [dict get $run phases] [dict get $run case]]
  if {![dict exists $table $key]} {
    dict set table $key [dict create runs 0 locked 0 beyond 0 worst -1 bound 0 dropped 0 false 0 failed 0]
  }
  set row [dict get $table $key]
  dict incr row runs
  set lock [dict get $run lock]
  set relock [dict get $run relock]
  set bound [dict get $run bound]
  set again [expr {[dict get $run case] in {loss dropout}}]
  set reach [expr {$again ? $relock : $lock}]
  set reach_bound [expr {$again ? [dict get $run relock_bound] : $bound}]
  if {[dict get $run locked]} {
    dict incr row locked
  }
  if {$reach > [dict get $row worst]} {
    dict set row worst $reach
  }
  if {$reach_bound > [dict get $row bound]} {
    dict set row bound $reach_bound
  }
  if {$reach < 0 || $reach > $reach_bound || $lock < 0 || $lock > $bound} {
    dict incr row beyond
  }
  if {[dict get $run overflow] > 0} {
    dict incr row dropped
  }
  if {[dict get $run mixed] > 0 || [dict get $run early]} {
    dict incr row false
  }
  if {[dict get $run verdict] eq "fail"} {
    dict incr row failed
    lappend failures $run
  }
  dict set table $key $row
}

set sorted {}
foreach run $failures {
  lappend sorted [list [format "%03d %s %s %d %09d" [dict get $run rate] [dict get $run phases] [dict get $run case] \
    [dict get $run leading] [dict get $run seed]] $run]
}
set failures {}
foreach entry [lsort -index 0 $sorted] {
  lappend failures [lindex $entry 1]
}

set lines {}
lappend lines [format "%-5s %-12s %-8s %6s %7s %7s %6s %6s %7s %6s %7s" rate phases case runs locked beyond worst bound dropped \
  false failed]
foreach rate $rates {
  foreach mode $phases {
    foreach case $cases {
      set key [list $rate $mode $case]
      if {![dict exists $table $key]} {
        lappend lines [format "%-5s %-12s %-8s %6s" $rate $mode $case 0]
        continue
      }
      set row [dict get $table $key]
      set worst [expr {[dict get $row worst] < 0 ? "none" : [dict get $row worst]}]
      lappend lines [format "%-5s %-12s %-8s %6d %7d %7d %6s %6d %7d %6d %7d" $rate $mode $case [dict get $row runs] \
        [dict get $row locked] [dict get $row beyond] $worst [dict get $row bound] [dict get $row dropped] \
        [dict get $row false] [dict get $row failed]]
    }
  }
}

set false_locks 0
set failed_runs 0
set missed 0
foreach run $runs {
  if {[dict get $run mixed] > 0 || [dict get $run early]} {
    incr false_locks
  }
  if {[dict get $run verdict] eq "fail"} {
    incr failed_runs
  }
  if {[dict get $run verdict] eq "miss"} {
    incr missed
  }
}

lappend lines ""
lappend lines "bound: lock on the third super-block from the first clean start group (relock on the third after the"
lappend lines "loss), one later for the stray and payload cases; after a dropout, relock on the third super-block from the"
lappend lines "first start group after two drains of a full FIFO (past the stream's end from 84% up);"
lappend lines "beyond the bound fails at a valid rate of $::LOCK_RATE_LIMIT% or less"
foreach run [lrange $failures 0 19] {
  lappend lines "failed: rate [dict get $run rate] [dict get $run phases] [dict get $run case] leading [dict get $run leading]\
seed [dict get $run seed]: lock [dict get $run lock] relock [dict get $run relock] mixed [dict get $run mixed]\
order [dict get $run order] early [dict get $run early] overflow [dict get $run overflow] ([dict get $run reasons])"
}
if {[llength $failures] > 20} {
  lappend lines "failed: [expr {[llength $failures] - 20}] more runs in $out/runs.log"
}
foreach error $job_errors {
  lappend lines "job error: $error"
}

set seconds [expr {[clock seconds] - $start_time}]
set verdict [expr {$failed_runs == 0 && [llength $job_errors] == 0 && [llength $runs] == $total_jobs * $count ? "PASS" : "FAIL"}]
lappend lines "LOCK RATE $verdict: [llength $runs] runs of [expr {$total_jobs * $count}] in $total_jobs jobs,\
$failed_runs failed, $false_locks false locks, $missed not locked in time above $::LOCK_RATE_LIMIT%,\
[llength $job_errors] job errors, $seconds s"

set summary [open $out/summary.txt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
