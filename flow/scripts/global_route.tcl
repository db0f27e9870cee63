# Global route
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
read_clocked_stage 4_2_cts_repair -placement

# Count the pins over a slew target at SS, on the present parasitics. It
# tightens the design's limit, so it runs once the stage is written.
proc report_slew_target {name target} {
  set_max_transition $target [current_design]
  set file $::env(OUT_DIR)/$name.slew.rpt
  report_check_types -max_slew -violators -scenes slow -digits 1 > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    }
  }
  close $stream
  set worst [tcl::mathfunc::max 0.0 {*}[dict values $pins]]
  puts [format "flow: %s slow %d pins over %.1f ps, worst %.1f ps" $name [dict size $pins] $target $worst]
}

# Legalize with the clock tree's cells and the registers held in place. A
# moved cell sends its clock net back to the incremental route, which then
# finds only the tracks that the repairs left: in S6 and S7 the tree nets
# beside SRAM 1 went round the SRAM (guides of 180 to 198 um for pin boxes
# of 33 to 54 um) only in this stage's incremental routes, after the first
# route had them within 40 um of their boxes.
proc place_around_clock {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  foreach inst [dict values $cells] {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst [dict values $cells] {
    $inst setPlacementStatus PLACED
  }
  puts "flow: [dict size $cells] clock tree cells and registers held in place"
}

# Leave part of each layer's tracks to the detailed router
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and keep the database of a congested run for the congestion map
pin_access
set congestion $out/5_1_grt.congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion} message]} {
  write_db $out/5_1_grt.failed.odb
  utl::error FLW 80 "global route left overflow, see $congestion: $message"
}
puts "flow: global route finished without overflow"
progress "routed"

# Repair with the routes' parasitics: slew and capacitance, then setup and
# hold at the shift and capture margins as before the route. Slew and
# capacitance keep a 20% margin, since pins that met the limit on these
# estimates reached 348 ps against 320 on the extracted routes.
estimate_parasitics -global_routing
report_slack 5_1_grt_before
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
place_around_clock
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
unset_path_exceptions -hold -to $scan_inputs

# Repair slew and load once more after timing repair. In S5 the routes'
# estimate still found 33 nets over the margin at this point, among them
# buffers of fanout 11 to 44 whose routed wires of 150 to 195 um reached
# 488 ps against 320 ps; repair_design mended them when run again.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
place_around_clock
global_route -end_incremental -congestion_report_file $congestion
progress "repaired"

check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_slack 5_1_grt
report_hold_buffers
write_stage 5_1_grt

# Pins over the repair's target, 20% under the library's 320 ps
report_slew_target 5_1_grt 256
