# Flat timing across the slice instances

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set run ${mode}_$corner
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "rob_top"}]
set slice [expr {[info exists ::env(FLAT_SLICE)] ? $::env(FLAT_SLICE) : "rob_slice"}]
set slice_count [expr {[info exists ::env(FLAT_SLICE_COUNT)] ? $::env(FLAT_SLICE_COUNT) : 8}]
set slack_limit [expr {[info exists ::env(FLAT_SLACK_LIMIT_PS)] ? $::env(FLAT_SLACK_LIMIT_PS) : 0.0}]
set path_count [expr {[info exists ::env(FLAT_PATH_COUNT)] ? $::env(FLAT_PATH_COUNT) : 20}]
set script_dir [file dirname [file normalize [info script]]]
set started [clock seconds]
set failures {}
set clock_failures {}

proc progress {text} {
  puts "flat_timing $::run: $text ([expr {[clock seconds] - $::started}] s)"
}

proc miss {text} {
  lappend ::failures $text
  puts "flat_timing $::run: FAIL $text"
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  puts "flat_timing $::run: reads $path"
}

# Slack of an endpoint in ps, or the empty string if it has no check
proc endpoint_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc session {} {
  global mode corner out run top slice slice_count slack_limit path_count
  file mkdir $out
  foreach suffix {timing.txt clock.txt sinks.tsv setup.rpt hold.rpt annotation.txt} {
    file delete -force $out/$run.$suffix
  }

  # Check the inputs
  if {$mode ni {func shift} || $corner ni {SS FF}} {
    error "FLAT_MODE must be func or shift and FLAT_CORNER SS or FF, not $mode and $corner"
  }
  foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF} {
    require_file $::env($name)
  }
  if {$mode eq "func"} {
    require_file $::env(CLOCK_BUDGET)
  }
  if {![llength $::env(FLAT_LIBS)]} {
    error "FLAT_LIBS names no Liberty file"
  }
  foreach lib $::env(FLAT_LIBS) {
    require_file $lib
  }

  # Read the views of this corner alone. The kit's tables of a few cells
  # carry timing groups on output pins and differ in their arcs between
  # corners: both are known and harmless.
  suppress_msg 1212 1111
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  progress "[llength $::env(FLAT_LIBS)] Liberty files read"

  # Link both levels' netlists
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  if {![link_design $top]} {
    error "$top did not link"
  }
  set instances {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $slice} {
      lappend instances [get_full_name $inst]
    }
  }
  set instances [lsort -dictionary $instances]
  if {[llength $instances] != $slice_count} {
    error "$top holds [llength $instances] instances of $slice, not $slice_count: $instances"
  }
  set ::instances $instances
  progress "linked $top with [sta::network_leaf_instance_count] cells and $slice_count instances of $slice: $instances"

  # Read the parasitics of the top, then the slice's once for each instance
  read_spef $::env(FLAT_TOP_SPEF)
  foreach inst $instances {
    read_spef -path $inst $::env(FLAT_SLICE_SPEF)
  }
  progress "parasitics read for $top and $slice_count instances"

  # Read the constraints with the tree built, and fail on any warning, such
  # as a name that matches nothing
  set ::clock_tree_built 1
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_kept
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_kept $id $message
  }
  set failed [catch {source $::env(FLAT_SDC)} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_kept ::sta::sta_warn
  if {$failed} {
    error "$::env(FLAT_SDC): $message"
  }
  if {[llength $::sdc_warnings]} {
    error "$::env(FLAT_SDC) gave [llength $::sdc_warnings] warnings: [join $::sdc_warnings {; }]"
  }
  set_propagated_clock [all_clocks]
  progress "constraints read from $::env(FLAT_SDC)"

  # The shift mode holds scan_en at 1, and OpenSTA then passes no clock edge
  # through a clock gate whose test enable is held high: the scan inputs of
  # every register behind a gate went untimed (4,948 endpoints on T9b with
  # S7, F4 included). Hold each scan flop's enable at 1 instead and leave the
  # gates' enables free, so that every chain hop is timed.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
    set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    if {![llength $scan_enables] || [llength $scan_enables] != [llength $scan_flops]} {
      error "[llength $scan_flops] scan flops but [llength $scan_enables] scan enable pins"
    }
    set_case_analysis 1 $scan_enables
    progress "scan enable held at 1 on [llength $scan_enables] scan flops, free at the clock gates"
  }

  # Check that every driver with a load is annotated. A driver without
  # parasitics would be timed with no wire at all. The top's parasitics are
  # never read again alone, because that detaches the instances' networks
  # from the top's nets.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set channel [open $out/$run.annotation.txt w]
  puts -nonewline $channel $annotation
  close $channel
  set section ""
  set unannotated {}
  set partial {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> number]} {
      set section none
      set none_count $number
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> number]} {
      set section partial
      set partial_count $number
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    if {$section ne "none"} {
      error "unparsed line in the annotation report: '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set port [sta::find_port [sta::top_instance] $name]
      if {$port eq "NULL"} {
        error "unannotated driver $name is neither a pin nor a port"
      }
      set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_leaf] && [$other is_load]} {
          incr loads
        }
      }
      $iterator finish
    }
    if {$loads} {
      lappend unannotated $name
    }
  }
  if {![info exists none_count] || ![info exists partial_count]} {
    error "the annotation report has no count of unannotated drivers"
  }
  if {$partial_count} {
    error "$partial_count drivers are partly annotated: [lrange $partial 0 9]"
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers with loads have no parasitics, such as [lrange $unannotated 0 4]"
  }
  puts "flat_timing $::run: $none_count drivers without parasitics, none of them with a load"
  progress "every driver with a load is annotated"

  # Gather the endpoint slacks, by slice instance and for the top's own
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set groups [concat $instances $top]
  foreach group $groups {
    foreach side {max min} {
      set worst($group,$side) ""
      set total($group,$side) 0.0
      set count($group,$side) 0
      set failing($group,$side) 0
    }
  }
  set unchecked 0
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set group $top
    if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $instances} {
      set group $prefix
    }
    set checked 0
    foreach side {max min} {
      set slack [endpoint_slack $pin $side]
      if {$slack eq ""} continue
      set checked 1
      incr count($group,$side)
      if {$worst($group,$side) eq "" || $slack < $worst($group,$side)} {
        set worst($group,$side) $slack
      }
      if {$slack < 0} {
        set total($group,$side) [expr {$total($group,$side) + $slack}]
        incr failing($group,$side)
      }
    }
    if {!$checked} {
      incr unchecked
    }
  }
  progress "[llength [sta::endpoints]] endpoints, $unchecked without a check"

  # Report each group and the whole
  set summary [open $out/$run.timing.txt w]
  puts $summary "# Flat timing, mode $mode, corner $corner, slack in ps"
  puts $summary "# $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)"
  puts $summary "# $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF)"
  puts $summary "# [llength [sta::endpoints]] endpoints, $unchecked of them without a setup or hold check"
  set line [format "%-10s %-5s %9s %9s %11s %9s" group check endpoints failing TNS WNS]
  puts $summary $line
  puts "flat_timing $::run: $line"
  foreach side {max min} {
    set all_worst ""
    set all_total 0.0
    set all_failing 0
    set all_count 0
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    foreach group $groups {
      if {!$count($group,$side)} {
        miss "$group has no $label check at $corner, so its clock or its paths are missing"
        continue
      }
      set line [format "%-10s %-5s %9d %9d %11.1f %9.1f" $group $label $count($group,$side) \
        $failing($group,$side) $total($group,$side) $worst($group,$side)]
      puts $summary $line
      puts "flat_timing $::run: $line"
      if {$all_worst eq "" || $worst($group,$side) < $all_worst} {
        set all_worst $worst($group,$side)
      }
      set all_total [expr {$all_total + $total($group,$side)}]
      incr all_failing $failing($group,$side)
      incr all_count $count($group,$side)
    }
    set instance_counts [lsort -unique [lmap inst $instances {set count($inst,$side)}]]
    if {[llength $instance_counts] > 1} {
      miss "the instances have different numbers of $label checks ($instance_counts), so some lost a clock or a constraint"
    }
    if {$all_worst eq ""} continue
    set line [format "%-10s %-5s %9d %9d %11.1f %9.1f" all $label $all_count $all_failing $all_total $all_worst]
    puts $summary $line
    puts "flat_timing $::run: $line"
    if {$all_worst < $slack_limit} {
      miss [format "%s WNS %.1f ps at %s in mode %s, under %.1f ps (TNS %.1f ps over %d endpoints)" \
        $label $all_worst $corner $mode $slack_limit $all_total $all_failing]
    }
  }

  # Write the worst paths
  report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/$run.setup.rpt
  report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/$run.hold.rpt
  puts "flat_timing $::run: worst setup paths"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
  puts "flat_timing $::run: worst hold paths"
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
  progress "paths written to $out/$run.setup.rpt and $out/$run.hold.rpt"

  if {[llength $::failures]} {
    puts $summary "verdict FAIL"
  } else {
    puts $summary "verdict PASS"
  }
  close $summary

  # Check the clock tree in the functional mode
  if {$mode eq "func"} {
    uplevel #0 [list source $::script_dir/check_clock.tcl]
  }
}

if {[catch session message]} {
  puts "flat_timing $::run: ERROR $message"
  puts "flat_timing $::run: FAIL, the session could not finish"
  exit 1
}
if {[llength $failures] || [llength $clock_failures]} {
  puts "flat_timing $::run: FAIL, [llength $failures] timing and [llength $clock_failures] clock misses"
  exit 3
}
puts "flat_timing $::run: PASS"
exit 0
