# Trial: the top's worst setup path at SS on the global route's database,
# read in a session with both corners (as the global route stage reports it)
# and in one with the slow corner alone (as its slow hold session and
# sign-off read it). TRIAL_CORNERS is "both" or "slow"; run with
# make LEVEL=rob_top openroad-script SCRIPT=scripts/trials/grt_corners.tcl
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
set endpoint {u_rel_fifo/g_entry[5].u_gate.u_icg/ENA}
if {$::env(TRIAL_CORNERS) eq "both"} {
  read_clocked_stage 5_1_grt -global_routing
} else {
  set ::clock_tree_built 1
  read_db $out/5_1_grt.odb
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners slow
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) [block_libraries SLOW]] {
    read_liberty -corner slow $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_wire_rc -signal -layer $::env(TOP_SIGNAL_WIRE_LAYER)
  set_clock_wires
  estimate_parasitics -global_routing
  read_constraints
  estimate_parasitics -global_routing
}
puts [format "trial: %s corners, setup WNS at SS %.1f ps" $::env(TRIAL_CORNERS) [sta::worst_slack -corner slow -max]]
report_checks -to $endpoint -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
