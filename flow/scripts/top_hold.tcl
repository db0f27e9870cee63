# Top hold repair in one session of a mode
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
source flow/scripts/top_fences.tcl
set stage $::env(HOLD_STAGE)
set session $::env(HOLD_SESSION)
set parasitics $::env(HOLD_PARASITICS)

# Pick the corners and constraints. The functional mode is repaired here one
# corner a session, because with both corners in one session the register
# clock, generated at the divider's gate, takes the slow corner's latency up
# to the gate at the fast corner too. The shift mode has no generated clock,
# so it takes both corners at once, with its own constraints and the test
# mode left free so that the register-clock flops are clocked.
switch $session {
  fast {
    set corners fast
  }
  slow {
    set corners slow
  }
  shift {
    set corners {slow fast}
    set ::env(FLOW_SDC) $::env(TOP_SHIFT_SDC)
  }
  default {
    utl::error FLW 178 "unknown hold session $session"
  }
}

# Read the stage's database with the session's corners
set ::clock_tree_built 1
read_db $out/$stage.odb
suppress_message STA 1212
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
  set kind [string toupper $corner]
  foreach lib [concat $::env(${kind}_LIBS) $::env(MACRO_LIBS) [block_libraries $kind]] {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -signal -layer $::env(TOP_SIGNAL_WIRE_LAYER)
set_clock_wires

# Annotate the wires: estimates from placement or from the global route,
# or the parasitics extracted from the routed database
proc annotate_wires {} {
  if {$::parasitics eq "extracted"} {
    foreach corner $::corners {
      read_spef -corner $corner $::env(HOLD_SPEF)
    }
  } else {
    estimate_parasitics -$::parasitics
  }
}
annotate_wires
read_constraints
annotate_wires
progress "$stage read for the $session hold session"

# Report setup and hold at each corner of the session
proc report_session {name} {
  set report $::env(OUT_DIR)/$name.$::session.timing.rpt
  file delete $report
  foreach corner $::corners {
    puts [format "flow: %s %s %s setup WNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $name $::session $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
      [sta::total_negative_slack -corner $corner -min]]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
  }
}
if {[info exists ::env(HOLD_REPORT_ONLY)]} {
  report_session $stage
  report_hold_buffers
  exit
}
report_session ${stage}_before

# Leave the core clock's own paths to the session with both corners, which
# weighs each buffer against setup at both. A session of the fast corner
# alone put hold buffers of 50 ps at SS on port paths into u_drr, and setup
# at SS fell from +10.6 to -35.7 ps.
if {$session ne "shift"} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
}

# Repair hold, and setup no worse than its margin in this session
set cells [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Repair setup at SS after the fast corner's hold buffers, which that
# session could not weigh against it. Buffers are kept, since the ones that
# setup repair would remove may be those hold buffers.
if {$session eq "slow"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffer_removal
}
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
set edited [expr {$added || $session eq "slow"}]
progress "hold repaired with $added new cells"

# Legalize the new buffers inside the fences where they were put, and route
# them where the stage is routed. The ECO legalizes and routes them once
# every session is done.
if {$edited && $parasitics ne "extracted"} {
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  fit_zones_to_fences
  legalize_in_fences
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental -congestion_report_file $out/$stage.congestion.rpt
  }
  check_placement -verbose
  connect_supplies
  annotate_wires
}

report_session $stage
report_hold_buffers
if {$edited} {
  write_db $out/$stage.odb
  progress "$stage written"
}
