# Top global route
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
source flow/scripts/top_fences.tcl

# Route in a session of its own after the tie and rule edits. Routed in the
# session that made them, repair on the routes' parasitics stopped with
# EST-0104, while the slice's stage, which edits nothing first, never did.
read_clocked_stage 5_0_ties -placement

# Leave part of each layer's tracks to the detailed router
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)

# Route, and keep the database of a congested run for the congestion map.
# The congestion rounds are limited, since the router repeats them each time
# it drops a rule.
pin_access
set congestion $out/5_1_grt.congestion.rpt
if {[catch {global_route -congestion_iterations $::env(TOP_CONGESTION_ROUNDS) \
    -congestion_report_file $congestion} message]} {
  write_db $out/5_1_grt.failed.odb
  utl::error FLW 80 "global route left overflow, see $congestion: $message"
}
puts "flow: global route finished without overflow"
progress "routed"

# Repair with the routes' parasitics, then legalize the new buffers inside
# the fences where they were put and route them
estimate_parasitics -global_routing
report_slack 5_1_grt_before
repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT) -cap_margin $::env(SLEW_MARGIN_PERCENT)
global_route -start_incremental
fit_zones_to_fences
legalize_in_fences
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)

# Repair hold with the register clock's checks aside, as in the repair
# against the tree, and leave them to the sessions of one corner each
set_false_path -hold -from [get_clocks reg_clk]
set_false_path -hold -to [get_clocks reg_clk]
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
puts "flow: 5_1_grt hold leaves out the register clock, which its own sessions report"
report_hold_buffers
write_stage 5_1_grt
