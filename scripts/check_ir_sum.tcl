#!/usr/bin/env tclsh
# Static IR drop summed over the levels

package require json

set limit [expr {[info exists ::env(IR_SUM_LIMIT_PCT)] ? $::env(IR_SUM_LIMIT_PCT) : 3.0}]
set reports $::env(IR_REPORTS)
set out $::env(IR_OUT)

proc fail {text} {
  puts "check_ir_sum: ERROR $text"
  puts "check_ir_sum: FAIL, the sum could not be formed"
  exit 1
}

if {[llength $reports] < 2} {
  fail "IR_REPORTS names [llength $reports] sign-off reports, not one for each level"
}
file mkdir $out
file delete -force $out/ir_sum.txt

# Read each level's drop per rail from its sign-off report
set rails {}
set levels {}
foreach path $reports {
  if {![file isfile $path]} {
    fail "missing report $path"
  }
  puts "check_ir_sum: reads $path"
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    fail "$path is no JSON report: $report"
  }
  if {[dict exists $report not_run] && "ir" in [dict get $report not_run]} {
    fail "$path lists ir as not run"
  }
  if {![dict exists $report name] || ![dict exists $report checks ir items]} {
    fail "$path has no ir check with items"
  }
  set level [dict get $report name]
  if {$level in $levels} {
    fail "$path is a second report of $level"
  }
  lappend levels $level
  set found 0
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(\S+)$} $name -> rail]} continue
    set text [dict get $item text]
    if {![regexp {^([0-9.]+) % .*?([0-9.]+) mV} $text -> percent millivolts]} {
      fail "$path: unparsed item $name: '$text'"
    }
    set drop($level,$rail) [list $percent $millivolts]
    if {$rail ni $rails} {
      lappend rails $rail
    }
    incr found
    puts [format "check_ir_sum: %-10s %-4s %7.4f %% %7.2f mV (%s)" $level $rail $percent $millivolts [dict get $item status]]
  }
  if {!$found} {
    fail "$path has no drop/RAIL item under ir"
  }
}

# Sum each rail over the levels
set channel [open $out/ir_sum.txt w]
set header [format "%-5s" rail]
foreach level $levels {
  append header [format " %10s" ${level}_%]
}
append header [format " %8s %8s %8s" sum_% sum_mV limit_%]
puts $channel $header
puts "check_ir_sum: $header"
set misses 0
foreach rail $rails {
  set line [format "%-5s" $rail]
  set percent_sum 0.0
  set millivolt_sum 0.0
  foreach level $levels {
    if {![info exists drop($level,$rail)]} {
      close $channel
      fail "$level reports no drop on $rail"
    }
    lassign $drop($level,$rail) percent millivolts
    append line [format " %10.4f" $percent]
    set percent_sum [expr {$percent_sum + $percent}]
    set millivolt_sum [expr {$millivolt_sum + $millivolts}]
  }
  append line [format " %8.4f %8.2f %8.2f" $percent_sum $millivolt_sum $limit]
  puts $channel $line
  puts "check_ir_sum: $line"
  if {$percent_sum > $limit} {
    puts [format "check_ir_sum: FAIL %s drops %.4f%% over the levels, over %.2f%%" $rail $percent_sum $limit]
    incr misses
  }
}
puts $channel [expr {$misses ? "verdict FAIL" : "verdict PASS"}]
close $channel
if {$misses} {
  puts "check_ir_sum: FAIL, $misses rails over the limit"
  exit 3
}
puts "check_ir_sum: PASS"
