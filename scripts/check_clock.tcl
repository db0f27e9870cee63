# Clock checks of a flat timing session

set core_clock [expr {[info exists ::env(CORE_CLOCK)] ? $::env(CORE_CLOCK) : "core_clk"}]
set register_clock [expr {[info exists ::env(REGISTER_CLOCK)] ? $::env(REGISTER_CLOCK) : "reg_clk"}]
set slice_clock_pin [expr {[info exists ::env(SLICE_CLOCK_PIN)] ? $::env(SLICE_CLOCK_PIN) : "clk"}]
set sram_cells [expr {[info exists ::env(SRAM_CELLS)] ? $::env(SRAM_CELLS) : "fakeregfile_128x64"}]
set core_limit [expr {[info exists ::env(CORE_INSERTION_LIMIT_PS)] ? $::env(CORE_INSERTION_LIMIT_PS) : 595.0}]
set register_limit [expr {[info exists ::env(REGISTER_INSERTION_LIMIT_PS)] ? $::env(REGISTER_INSERTION_LIMIT_PS) : 714.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]
set budget_tolerance [expr {[info exists ::env(BUDGET_TOLERANCE_PS)] ? $::env(BUDGET_TOLERANCE_PS) : 15.0}]

proc clock_miss {text} {
  lappend ::clock_failures $text
  puts "check_clock $::run: FAIL $text"
}

# Clock arrival in ps at a sink, midway between the earliest and the latest
# rising edge as the partition budget counts it, for each clock that reaches it
proc sink_arrivals {pin} {
  set arrivals {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict size $corners] != 1} {
      error "[get_full_name $pin] has arrivals at [dict size $corners] corners in a one-corner session"
    }
    dict set arrivals $clock [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return $arrivals
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Read the partition budget of this corner
set budget_file $::env(CLOCK_BUDGET)
set budget_corner [dict get {SS slow FF fast} $corner]
set channel [open $budget_file]
set budget_text [read $channel]
close $channel
foreach line [split [string trimright $budget_text "\n"] "\n"] {
  if {[regexp {^#} $line] || [regexp {^corner\s+sinks\s+count\s+mean\s+min\s+max\s+spread\s+sigma$} $line]} continue
  if {[regexp {^(slow|fast)\s+(flop|sram|all)\s+(\d+)(\s+-?[\d.]+){5}$} $line -> row_corner group number]} {
    set budget_count($row_corner,$group) $number
  } elseif {[regexp {^budget\s+(slow|fast)\s+(-?[\d.]+)$} $line -> row_corner value]} {
    set budget($row_corner) $value
  } else {
    error "$budget_file: unparsed line '$line'"
  }
}
foreach key [list budget($budget_corner) budget_count($budget_corner,flop) budget_count($budget_corner,sram)] {
  if {![info exists $key]} {
    error "$budget_file gives no $key"
  }
}
set partition_budget $budget($budget_corner)
puts [format "check_clock $::run: partition budget %.1f ps at %s over %d flops and %d SRAM clock pins" $partition_budget \
  $budget_corner $budget_count($budget_corner,flop) $budget_count($budget_corner,sram)]

# Find the sinks: flops, which clock gates are not, and SRAM clock pins
set flops {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst ref_name] in $sram_cells} continue
  set gate 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend flops $pin
  }
}
set srams {}
foreach cell $sram_cells {
  foreach inst [get_cells -hierarchical -filter "ref_name == $cell" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} {
        lappend srams $pin
      }
    }
  }
}
if {![llength $srams]} {
  error "no clock pin of an SRAM ($sram_cells) found"
}

# Measure every sink, and sort it by clock, level and kind
set sinks [open $out/$run.sinks.tsv w]
puts $sinks "pin\tclock\tarrival_ps"
set core_arrivals {}
set register_arrivals {}
set unclocked {}
foreach {kind pins} [list flop $flops sram $srams] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set arrivals [sink_arrivals $pin]
    if {[dict exists $arrivals $register_clock]} {
      set clock $register_clock
    } elseif {[dict exists $arrivals $core_clock]} {
      set clock $core_clock
    } else {
      lappend unclocked $name
      continue
    }
    set arrival [dict get $arrivals $clock]
    puts $sinks [format "%s\t%s\t%.1f" $name $clock $arrival]
    if {$clock eq $register_clock} {
      lappend register_arrivals $arrival
      continue
    }
    lappend core_arrivals $arrival
    set level $top
    if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $::instances} {
      set level $prefix
    }
    lappend level_arrivals($level,$kind) $arrival
  }
}
close $sinks
if {[llength $unclocked]} {
  error "[llength $unclocked] sinks have no rising $core_clock or $register_clock edge, such as [lrange $unclocked 0 4]"
}
if {![llength $core_arrivals] || ![llength $register_arrivals]} {
  error "[llength $core_arrivals] $core_clock sinks and [llength $register_arrivals] $register_clock sinks found"
}
progress "[llength $core_arrivals] $core_clock and [llength $register_arrivals] $register_clock sinks measured"

# Write the whole chip's figures
set report [open $out/$run.clock.txt w]
puts $report "# Flat clock arrival from $core_clock at the port, in ps, corner $corner, midway between early and late"
lassign [statistics $core_arrivals] count mean least most
set line [format "core insertion   %6d sinks  mean %6.1f  min %6.1f  max %6.1f  limit %6.1f" $count $mean $least $most $core_limit]
puts $report $line
puts "check_clock $::run: $line"
if {$most > $core_limit} {
  clock_miss [format "%s insertion %.1f ps at %s, over %.1f ps" $core_clock $most $corner $core_limit]
}
set skew [expr {$most - $least}]
set line [format "core skew        %6d sinks  %6.1f  limit %6.1f" $count $skew $skew_limit]
puts $report $line
puts "check_clock $::run: $line"
if {$skew > $skew_limit} {
  clock_miss [format "%s skew %.1f ps at %s over every flop and SRAM clock pin, over %.1f ps" $core_clock $skew $corner $skew_limit]
}
lassign [statistics $register_arrivals] count mean least most
set line [format "register insertion %4d sinks  mean %6.1f  min %6.1f  max %6.1f  limit %6.1f" $count $mean $least $most $register_limit]
puts $report $line
puts "check_clock $::run: $line"
if {$most > $register_limit} {
  clock_miss [format "%s insertion %.1f ps at %s, over %.1f ps" $register_clock $most $corner $register_limit]
}

# Compare each instance's latency from its clock pin with the budget. The
# pin itself is no timing node, so its arrival is taken at the first cells
# that the pin drives inside the instance.
set line [format "%-10s %6s %5s %8s %8s %8s %8s %8s %8s %8s" instance flops srams pin mean min max latency budget difference]
puts $report $line
puts "check_clock $::run: $line"
foreach inst $::instances {
  set net [get_nets $inst/$slice_clock_pin]
  set pin_arrival ""
  foreach pin [get_pins -of_objects $net] {
    if {![$pin is_leaf] || ![$pin is_load]} continue
    set arrivals [sink_arrivals $pin]
    if {![dict exists $arrivals $core_clock]} continue
    set arrival [dict get $arrivals $core_clock]
    if {$pin_arrival eq "" || $arrival < $pin_arrival} {
      set pin_arrival $arrival
    }
  }
  if {$pin_arrival eq ""} {
    error "no $core_clock arrival on the cells that $inst/$slice_clock_pin drives"
  }
  foreach kind {flop sram} {
    if {![info exists level_arrivals($inst,$kind)]} {
      set level_arrivals($inst,$kind) {}
    }
  }
  set flop_count [llength $level_arrivals($inst,flop)]
  set sram_count [llength $level_arrivals($inst,sram)]
  if {$flop_count != $budget_count($budget_corner,flop) || $sram_count != $budget_count($budget_corner,sram)} {
    clock_miss "$inst has $flop_count flops and $sram_count SRAM clock pins on $core_clock, the budget counts\
      $budget_count($budget_corner,flop) and $budget_count($budget_corner,sram): the budget is not of this netlist"
    continue
  }
  lassign [statistics $level_arrivals($inst,flop)] count mean least most
  set latency [expr {$mean - $pin_arrival}]
  set difference [expr {$latency - $partition_budget}]
  set line [format "%-10s %6d %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f" $inst $flop_count $sram_count \
    $pin_arrival $mean $least $most $latency $partition_budget $difference]
  puts $report $line
  puts "check_clock $::run: $line"
  if {abs($difference) > $budget_tolerance} {
    clock_miss [format "%s latency %.1f ps from its clock pin at %s, %+.1f ps off the budget of %.1f ps, beyond %.1f ps" \
      $inst $latency $corner $difference $partition_budget $budget_tolerance]
  }
}

if {[llength $::clock_failures]} {
  puts $report "verdict FAIL"
} else {
  puts $report "verdict PASS"
}
close $report
puts "check_clock $::run: figures written to $out/$run.clock.txt, sinks to $out/$run.sinks.tsv"
