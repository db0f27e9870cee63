# Top global route
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
source flow/scripts/top_fences.tcl
read_clocked_stage 4_2_cts_repair -placement

# Estimate signal wires on M4, where the long east-west nets run
set_wire_rc -signal -layer $::env(TOP_SIGNAL_WIRE_LAYER)
estimate_parasitics -placement

# Give each tie load a tie cell of its own beside it. Synthesis maps one
# tie cell for the whole design, whose net to the four reset synchronizers
# spanned the strip and crossed blocked rows.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
fit_zones_to_fences
legalize_in_fences
connect_supplies
progress "tie cells placed by their loads"

# Leave part of each layer's tracks to the detailed router
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)

# Route, and keep the database of a congested run for the congestion map.
# The congestion rounds are limited, since a trial with ten rounds ended
# without overflow after 53 minutes and one with a hundred had not ended after
# two and a half hours. A few overflowed gcells are left to the detailed
# router; more stop the stage.
pin_access
set congestion $out/5_1_grt.congestion.rpt
file delete $congestion
global_route -congestion_iterations $::env(TOP_CONGESTION_ROUNDS) -allow_congestion -verbose \
  -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  foreach line [split [read $report] \n] {
    if {[regexp {overflow:\s*(\d+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $report
}
puts "flow: global route left $overflow tracks of overflow"
if {$overflow > $::env(TOP_OVERFLOW_LIMIT)} {
  write_db $out/5_1_grt.failed.odb
  utl::error FLW 80 "global route left $overflow tracks of overflow, see $congestion"
}
progress "routed"

# Repair with the routes' parasitics, then legalize the new buffers inside
# the fences where they were put and route them
# Repair runs outside the incremental route, which only takes the moves of
# legalization: with repair inside it, the estimate stopped (EST-0104).
estimate_parasitics -global_routing
report_slack 5_1_grt_before
repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT) -cap_margin $::env(SLEW_MARGIN_PERCENT)
global_route -start_incremental
fit_zones_to_fences
legalize_in_fences
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
fit_zones_to_fences
legalize_in_fences
global_route -end_incremental -congestion_report_file $congestion
progress "repaired"

check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_slack 5_1_grt
report_hold_buffers
write_stage 5_1_grt
