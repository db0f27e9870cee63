# Session setup
set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set stage_start [clock seconds]

# Read the views of every corner: slow for setup, fast for hold
# The kit's FF and SS tables of a few XOR and half-adder cells differ in
# their arcs, and some of its output pins carry timing groups: both are known
proc read_libraries {} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) [block_libraries SLOW]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) [block_libraries FAST]] {
    read_liberty -corner fast $lib
  }
}

# Hardened blocks' views of one corner, which a level without blocks leaves unset
proc block_libraries {corner} {
  set name BLOCK_LIBS_$corner
  if {![info exists ::env($name)]} {
    return {}
  }
  foreach lib $::env($name) {
    if {![file exists $lib]} {
      utl::error FLW 3 "block view $lib is missing"
    }
  }
  return $::env($name)
}

# Read the constraints and fail on any warning, such as a name that matches nothing
proc read_constraints {} {
  set_dont_use $::env(REPAIR_DONT_USE)
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_kept
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_kept $id $message
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_kept ::sta::sta_warn
  if {$failed} {
    utl::error FLW 1 "$::env(FLOW_SDC): $result"
  }
  if {[llength $::sdc_warnings]} {
    utl::error FLW 2 "$::env(FLOW_SDC) gave [llength $::sdc_warnings] warnings: [join $::sdc_warnings {; }]"
  }
}

# Read the previous stage's database with timing views and constraints
proc read_stage {name} {
  read_db $::env(OUT_DIR)/$name.odb
  read_libraries
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Report progress with the time since the stage began
proc progress {text} {
  puts "flow: $text at [expr {[clock seconds] - $::stage_start}] s"
}

# Write this stage's database
proc write_stage {name} {
  write_db $::env(OUT_DIR)/$name.odb
  progress "$name written"
}

# Report setup and hold at both corners
proc report_slack {name} {
  set report $::env(OUT_DIR)/$name.timing.rpt
  foreach corner {slow fast} {
    set setup_wns [sta::worst_slack -corner $corner -max]
    set setup_tns [sta::total_negative_slack -corner $corner -max]
    set hold_wns [sta::worst_slack -corner $corner -min]
    puts [format "flow: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
      $name $corner $setup_wns $setup_tns $hold_wns]
  }
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout cap slew} \
    -digits 1 > $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
}

# Join new cells to the supplies and fail on any supply pin left on no net
proc connect_supplies {} {
  global_connect
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    utl::error FLW 40 "[llength $unconnected] supply pins on no net, such as [lindex $unconnected 0]"
  }
}
