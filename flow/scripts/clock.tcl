# Clock tree procedures

# Read a stage after the tree is built. The constraints then measure the
# tree's arrivals, so the clock wires are set and the stage's parasitics are
# estimated before they are read, and estimated again after, because port
# loads set after the parasitics are not seen.
proc read_clocked_stage {name parasitics} {
  set ::clock_tree_built 1
  read_db $::env(OUT_DIR)/$name.odb
  read_libraries
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_clock_wires
  estimate_parasitics $parasitics
  read_constraints
  estimate_parasitics $parasitics
}

# Estimate clock wires on the layer where the tree runs, rather than at the
# platform's average of the layers
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Clock arrival in ps at a pin at one corner, midway between the earliest and
# the latest rising edge, as the constraints count it
proc pin_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  utl::error FLW 70 "no clock arrival at [get_full_name $pin] at the $corner corner"
}

# The tree's sinks: register clock pins, and the SRAM pins that the tree reaches
proc clock_sinks {} {
  set macros [::clock_arrival::macros]
  set sinks [dict create flop {} sram {}]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni $macros} {
      dict lappend sinks flop $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && [sta::is_clock $pin]} {
        dict lappend sinks sram $pin
      }
    }
  }
  return $sinks
}

# Arrivals of each group of sinks, as {group {corner {pin arrival ...}}}
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals {}
  dict for {group pins} [clock_sinks] {
    foreach corner {slow fast} {
      set values {}
      foreach pin $pins {
        lappend values [get_full_name $pin] [pin_arrival $pin $corner]
      }
      dict set arrivals $group $corner $values
    }
  }
  return $arrivals
}

# Count, mean, least, greatest and standard deviation of arrivals per corner
proc arrival_statistics {corners} {
  set statistics {}
  dict for {corner values} $corners {
    set times [dict values $values]
    set count [llength $times]
    if {!$count} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / double($count)}]
    set square 0.0
    foreach time $times {
      set square [expr {$square + ($time - $mean) ** 2}]
    }
    dict set statistics $corner [dict create count $count mean $mean \
      min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times] \
      sigma [expr {sqrt($square / $count)}]]
  }
  return $statistics
}

# Write and print the insertion delay from the clock pin to the sinks
proc write_clock_latency {file} {
  set arrivals [clock_arrivals]
  set all [dict create slow {} fast {}]
  foreach corner {slow fast} {
    foreach group {flop sram} {
      dict set all $corner [concat [dict get $all $corner] [dict get $arrivals $group $corner]]
    }
  }
  dict set arrivals all $all
  set report [open $file w]
  puts $report "# Clock arrival from the clock pin $::env(PIN_CLOCK), in ps, with propagated clocks and placement parasitics"
  puts $report [format "%-6s %-5s %6s %8s %8s %8s %8s %8s" corner sinks count mean min max spread sigma]
  foreach corner {slow fast} {
    foreach group {flop sram all} {
      set statistics [dict get [arrival_statistics [dict get $arrivals $group]] $corner]
      dict with statistics {
        set line [format "%-6s %-5s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $group $count $mean $min $max \
          [expr {$max - $min}] $sigma]
      }
      puts $report $line
      puts "flow: clock arrival $line"
    }
  }
  foreach corner {slow fast} {
    set mean [dict get [arrival_statistics [dict get $arrivals flop]] $corner mean]
    puts $report [format "budget %s %.1f" $corner $mean]
  }
  close $report
}

# Count the hold buffers and their share of the cell area, fill and taps aside
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set holds 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
    }
  }
  puts [format "flow: %d hold buffers of %.1f um2, %.2f%% of %.1f um2 of cells" \
    $holds $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}
